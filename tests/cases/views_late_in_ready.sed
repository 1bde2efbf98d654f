# Puts 1 ns on every clock-to-output value of in_ready in the block's Liberty
/^    pin("in_ready") {$/,/^    }$/{
    /^ \(values(\)\{0,1\}"/s/\([",]\)\([0-9]\)/\11\2/g
}
