# Nets of the pin band that the second revision's ECO leaves routed as in the base
# Each line is a rule read by flow/eco/revision.tcl: a label, the driver pin, one load pin (each an
# instance or master name with its pin, glob patterns), and a layer and point (um) that the net's
# wire passes within 0.5 um of. A rule must match exactly one net of the base, or the script stops.
#
# A net is kept when the detailed router cannot route it again between the held wires of the base
# on which the revision is made. Which nets those are is found by a run on that base, so the rules
# belong to one base. The routed top of the mended RTL has none yet: its first revision run frees
# every band net.
