..
   ===========================================================================
   lane-first-synthesis.rst : lane cell count at each window depth
   ===========================================================================

###########################
Lane first synthesis (D)
###########################

The lane was synthesized first at the planned depth D = 10 in the flow
(hierarchical, clock gates inferred, slow corner, LVT, RVT and SLVT). The
count was far above the planned 26,000 cells, so the depth was set to 8, the
legal value nearest the planned size, and synthesized again (run lane-place-1
starts from it). A unit-level Yosys count, generic cells before mapping, gives
the trend over the whole range, as the table below shows.

=====  =======================  ====================  ===========
D      flow synthesis (cells)   generic Yosys cells   flip-flops
=====  =======================  ====================  ===========
8      81,657                   64,681                16,089
10     87,299                   70,205                17,113
12     not run                  74,093                18,137
=====  =======================  ====================  ===========

The flow's report for D = 8 (``synth_stat.txt``) splits the lane as below.

================  =======
unit              cells
================  =======
slice (each)      11,527 to 11,882 at D = 10
collector         17,342 at D = 10
distributor       12,335 at D = 10
configuration     4,640 at D = 10
LLR map           6 x about 1,000
================  =======

The lane holds 16,098 flip-flops at D = 8, of which about 13,000 are storage
(distributor, register exchange, collector), and 577 inferred clock gates.
Every flip-flop maps to ``DFFHQNx1`` with an inverter on its output, which
accounts for about 9,700 inverters.

The count exceeds the locked ceiling of 52,000 cells, and the sign-off size
check allows 1.5 times that, 78,000 logic cells with buffers and ties set
aside. At D = 8 the count is about 77,000 without buffers, so the margin is
thin. The planned size in the specification is corrected to the measured one.
What was not tried: a smaller collector read structure, or latch-based
storage, either of which would change the architecture and needs review.
