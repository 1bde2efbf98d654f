# Turns the setup arc of out_ready in the block's Liberty into a falling-edge one
/^    pin("out_ready") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : setup_falling;/
