# Clock pins of release 1.1 flip-flops moved to other ungated sclk leaves, the moves that the timed
# trial kept; written by flow/clock_trial.tcl (make metal-clock-trial), generated, do not edit
