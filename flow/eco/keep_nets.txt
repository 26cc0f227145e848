# Nets of the pin band that the second revision's ECO leaves routed as in the base
# Each line is a rule read by flow/eco/revision.tcl: a label, the driver pin, one load pin (each an
# instance or master name with its pin, glob patterns), and a layer and point (um) that the net's
# wire passes within 0.5 um of.
r_data_scan_enable BUF*/Y *r_data*/SE M3 155.2 14.5
r_data_50_hold *r_data?50?*/QN hold*/A M3 155.2 14.5
