Lane count at the trial synthesis
=================================

The plan allows LANES = 8 where sixteen lanes would take the block well over its planned
size. We synthesized both counts with the same flow settings (``make synth``, RTL of commit
7929298, the default in ``rtl/hiz_unit.v`` edited to 8 in a scratch copy for the second).

============  ==================  =================  =============
LANES         Cells at synthesis  Area with macros   Placed cells
============  ==================  =================  =============
16            41,604              12,101 um2         42,397 (r4)
8             41,850              12,227 um2         not placed
============  ==================  =================  =============

Eight lanes save no cells here. Their compares halve, but the half stage that holds samples 8
to 15 for a second pass adds about 500 flops, and the result buffer needs a fifth slot. With
16 lanes the placed count (42,397 before the clock tree and hold buffers) is the nearer to the
planned 50,000, and a tested quad costs 2 cycles instead of 4, so LANES stays at 16.
