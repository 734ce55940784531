# laypnr's hold repair pads ends that already meet the hold margin, to keep
# slack in hand. on the first layout with the SRAM clock gates its repair on
# global routes found 2 ends under the margin and added 3,213 delay cells.
# -hold_missed_only leaves such ends alone, and the ECO round on extracted
# wires mends what the estimates missed.
set hold_repair_options {-hold_missed_only}
