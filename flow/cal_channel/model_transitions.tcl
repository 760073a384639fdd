# Transition range of the partition's Liberty models
# The model writer builds each table's transition axis up to the design's max transition, and
# times every input with the other inputs at that end of the axis. Left to the cells' 2.5 ns,
# that made the setup arcs of the read index 16 ps pessimistic. The top level's flat timing
# of release 2.1 gives the partitions' input pins at most 1.055 ns (slow), 0.685 ns (typical,
# on the slow corner's parasitics) and 0.375 ns (fast), so each corner's range is that figure
# with 15 % added, rounded up to 0.05 ns.
set model_max_transition [dict create slow 1.25 typ 0.80 fast 0.45]
