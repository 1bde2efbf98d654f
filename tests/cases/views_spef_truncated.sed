# Ends the block's SPEF ahead of its 5000th net
/^\*D_NET /{
    x
    s/^/./
    /^.\{5000\}$/Q
    x
}
