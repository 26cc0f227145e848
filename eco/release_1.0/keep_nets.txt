# Nets of the pin band that the second revision's ECO kept routed as in the base of release 1.0
# This is flow/eco/keep_nets.txt as it stood at commit d42a369, where make eco reads it on that
# commit's routed top. The names are generated ones of that base only. The mended top does not
# use this list, and nothing in the build or CI reads this file.
net560
_02193_
