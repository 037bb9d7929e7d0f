# The sequencer's decoding flag without the hand-over cycle: STATUS reads
# neither decoding nor outputting for one cycle (status-edges-negative).
s/assign decoding    = (state != IDLE) | done_q;/assign decoding    = state != IDLE;/
