# Drops pin in_pkt and its timing groups from the block's Liberty
/^    pin("in_pkt") {$/,/^    }$/d
