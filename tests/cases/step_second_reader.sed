s/15'(delta_q_q));/15'(delta_q_q ^ delta_i_q));/
