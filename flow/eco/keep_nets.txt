# Nets of the pin band that the second revision's ECO leaves routed as in the base
# Each line is a rule read by flow/eco/revision.tcl: a label, the driver pin, one load pin (each an
# instance or master name with its pin, glob patterns matched against the database name, in which a
# bracket of a bus bit is written with a backslash), and a layer and point (um) that the net's
# wire passes within 0.5 um of. A rule must match exactly one net of the base, or the script stops.
#
# A net is kept when the detailed router cannot route it again between the held wires of the base
# on which the revision is made. Which nets those are is found by a run on that base, so the rules
# belong to one base.
#
# On the routed top of the mended RTL, a revision run that freed every band net left one violation
# after its third routing round, and still after 18 of the fourth round's 20 iterations: the net from
# r_data[67] to its hold buffer against the VDD rail on M3 at (155.1, 12.7) um, beside the via stack
# at x = 155.1 um. In the base that net runs on M3 at x = 155.0 um, from y = 12.6 to 14.4 um, and
# neither of its cells moves in the revision, so it keeps its wire.
r_data67_hold  r_data??67??$_DFF_P_/QN  HB4xp67_ASAP7_75t_R/A  M3  154.99  12.8
