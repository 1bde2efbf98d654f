# Deliberate test input: deletes the routed NETS section of a DEF, which the
# M6 count over the paired banks must refuse
/^NETS /,/^END NETS/d
