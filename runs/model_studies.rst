Model studies
=============

We checked the adaptation loop on the reference model before any RTL result was available. Every
figure in this record is a model result. No RTL or netlist was simulated for it. The command, run
from the project root with ACC_WIDTH = 32 (K_MAX = 14), is::

    python3 model/studies.py

It takes about 30 s on one thread and prints every table below.

The converter models are in ``model/converters.py``. The first pair has a mid-scale bow of 2.5 LSB
and a gain error of +0.4% in half A, and a third-order S-curve of 3 LSB with steps of up to 1 LSB
every 512 codes in half B. The second pair has a ripple of 1.5 LSB (period 1024 codes) and a gain
error of -0.3% in half A, and a bow of -2 LSB with 1 LSB steps in half B. Each sub-ADC adds its own
small offset and gain, and each stream has 1 LSB rms of independent noise unless stated otherwise.
The steps are at their limits (``mu_offset = k+2``, ``mu_slope = k+13``) in every run.

Block-level model
-----------------

The long runs use the block-level model in ``model/block_model.py``. It takes a whole block of
samples at once, because the tables are constant within a block and the accumulator steps commute
modulo 2^W, so the order of the hits does not change the update. It leaves out the pause and the
register port. We checked it against the cycle model on 6,000 samples of the first converter pair
with k = 6 (28 blocks). For the pause samples we applied the rule that sample n reads the updated
word of level L when the update engine writes that level at edge B+15+L, no later than n+3.

============================  =======  ==========
Compared                      Values   Mismatches
============================  =======  ==========
block samples (sample and e)  57,344   0
pause samples (sample and e)  124,544  0
table and accumulator words   458,752  0
monitor sums                  448      0
============================  =======  ==========

Convergence
-----------

Both converter pairs were driven with the workload's three tones (about 95% of full scale) at
k = 8 for 2,000 blocks. The figure is the mean e^2 per sample over the 16 channels, in output LSB^2,
averaged over the 10 blocks that end at the block shown. Ideal halves with the same noise give the
floor.

=====  =======================  ======================  ==============
Block  Bow, gain / S-curve,     Ripple, gain / bow,     Ideal / ideal
       steps                    steps
=====  =======================  ======================  ==============
1      631.8                    186.3                   34.2
10     612.7                    181.7                   34.7
30     514.5                    152.9                   34.4
100    307.9                    98.5                    34.6
300    120.8                    55.5                    35.0
1000   50.1                     39.2                    34.5
2000   41.5                     36.5                    34.7
=====  =======================  ======================  ==============

With a full-scale input each level takes about 1/128 of the hits, so one block moves a level's
error by about 0.5/128 of itself and the time constant is a few hundred blocks. The remaining
excess over the floor comes from the INL within a level, which offset and slope cannot follow.

DC input at the largest block
-----------------------------

This covers R1, and S3 of the second review in the Thaw-LIN design review. Level 64 of both
halves was split by +-4 LSB in offset and +-2% in slope, and every residual r = 0 .. 31 was then
applied as DC to both halves for 12 blocks of 2^14 samples. The linear factor per block is
0.5 - g^2 2^(k-1-mu_slope), with the regressor g = 4r output LSBs. Every sample of a block has the
same e, which is shown.

With ``mu_slope = k+13`` (27):

==  =======  =======  ==  =  ==  =  =  =  ==
r   Factor   Block 0  1   2  3   4  6  8  12
==  =======  =======  ==  =  ==  =  =  =  ==
0   +0.500   8        4   2  1   1  0  0  0
8   +0.438   9        4   2  1   0  0  0  0
16  +0.250   11       2   1  0   0  0  0  0
24  -0.062   12       -1  0  0   0  0  0  0
28  -0.266   12       -3  1  0   0  0  0  0
30  -0.379   13       -5  2  -1  0  0  0  0
31  -0.438   13       -6  3  -1  0  0  0  0
==  =======  =======  ==  =  ==  =  =  =  ==

Over all 32 residuals the largest ``|e|`` after 12 blocks is 1 LSB, a rounding limit cycle of +-1 LSB
at r = 26 and r = 29, and no residual grows.

With the earlier limit ``mu_slope = k+12`` (26) the same input gives:

==  =======  =======  ===  ==  ===  ==  ==  ===  ===
r   Factor   Block 0  1    2   3    4   6   8    12
==  =======  =======  ===  ==  ===  ==  ==  ===  ===
0   +0.500   8        4    2   1    1   0   0    0
16  +0.000   11       0    0   0    0   0   0    0
24  -0.625   12       -8   5   -3   2   0   0    0
27  -0.924   12       -11  10  -9   8   7   7    7
28  -1.031   12       -12  12  -12  12  12  12   12
30  -1.258   13       -17  22  -28  35  56  90   227
31  -1.377   13       -18  25  -35  49  94  179  198
==  =======  =======  ===  ==  ===  ==  ==  ===  ===

At r = 31 the error grows by about 1.38 each block, as the review predicted, until the slope
accumulator of half B passes +8 and wraps in block 10. After that the tables are meaningless and e
swings between about -270 and +230 LSB. Residuals 29 to 31 grow. At r = 28, whose linear factor is
-1.03, the rounding of the tables holds a limit cycle of +-12 LSB over the 12 blocks, so the model
shows it as marginal rather than diverging. This is why the limit moved to ``k+13``.

Full-scale sine at the largest block
------------------------------------

A full-scale sine (amplitude 2047.5 codes, 0.0123457 cycles per converter sample) went through
the first converter pair for 100 blocks at k = 14, and for 3,000 blocks at k = 10 to see where it
settles. The slope columns give the smallest and largest table slope (4096 is identity) and the
largest A-B slope difference of one level, in percent of identity. The peak error is the largest
magnitude of e in the block.

At k = 14:

=====  ========  ==========  ===========  ===========  =================  ==================
Block  Mean e^2  Peak error  Min slope_t  Max slope_t  A-B, levels 1-126  A-B, levels 0, 127
=====  ========  ==========  ===========  ===========  =================  ==================
1      923.2     72          4078         4114         0.3                0.9
5      874.2     71          4020         4172         1.3                3.7
20     735.6     70          3901         4291         4.6                9.5
50     564.9     61          3819         4373         9.9                13.5
100    380.1     59          3708         4484         15.5               18.9
=====  ========  ==========  ===========  ===========  =================  ==================

At k = 10:

=====  ========  ==========  ===========  ===========  =================  ==================
Block  Mean e^2  Peak error  Min slope_t  Max slope_t  A-B, levels 1-126  A-B, levels 0, 127
=====  ========  ==========  ===========  ===========  =================  ==================
1      924.9     64          4078         4114         0.4                0.9
100    377.2     52          3720         4472         15.2               18.4
300    128.3     40          3499         4693         21.8               29.2
1000   51.0      32          3225         4967         22.5               42.5
3000   46.0      29          3167         5025         19.3               45.4
=====  ========  ==========  ===========  ===========  =================  ==================

The error falls in every block of both runs, and at k = 10 it settles at 46 LSB^2, against a noise
floor of about 35. The largest splits are at the
levels that the sine's peaks only partly cover and where one half clips, so offset and slope are
nearly interchangeable there. They stop growing after about 1,000 blocks and stay far from the
table limits (slope_t within +-8191).

Mean table under independent noise
----------------------------------

This covers R2, and S2 of the second review. Ideal halves with 1 LSB rms of independent noise
were driven by a slow sine of 100 codes around code 2000 (7.31e-5 cycles per converter sample),
which moves across levels 59 to 65, at k = 4. Without noise, from a split of +-1 LSB offset and
+-1% slope, the rms A-B difference of the busy levels falls by e in 11 blocks for both offset and
slope, so we take 11 blocks as the convergence time. The noise runs last 12,000 blocks, 1,091
convergence times.

The table gives the largest deviation of the mean of the two halves' tables from identity over
the busy levels and channels, in table LSBs, and the mean slope error as a gain error. The
current rule updates both halves at their common level only. The earlier rule updated each half at
its own level with the mean-code regressor measured from that level's base.

=====  ==============  =============  ==============  ==============  =============  ==============
Block  Current offset  Current slope  Current gain %  Earlier offset  Earlier slope  Earlier gain %
=====  ==============  =============  ==============  ==============  =============  ==============
11     0.5             0.5            +0.001          6.0             23.0           +0.068
110    0.5             0.0            +0.000          17.5            69.0           +0.634
1100   0.5             0.5            +0.000          43.0            194.5          +3.437
3300   0.5             0.0            +0.000          53.0            262.5          +4.636
11000  0.5             0.5            +0.000          52.5            268.5          +4.784
12000  0.5             0.5            +0.000          52.5            273.0          +4.768
=====  ==============  =============  ==============  ==============  =============  ==============

With the current rule the A+B sum of every level never changes, so the mean table stays within
half a table LSB of identity over the whole run (largest 0.5 LSB in offset and in slope). With the
earlier rule both slopes grow together and settle about 4.8% too steep, with the mean offset up to
56.5 table LSBs (3.5 output LSB) away from identity.

CTRL write in mid-block
-----------------------

This covers S4 of the second review. In the cycle model a block of 2^6 samples started at
sample 143 (end B = 207), and a second CTRL write was performed at the edge shown. Every block
kept its 64 samples and its update. A write performed up to edge B+131 took effect after that
block's update, and one at B+132 or later after the update of the next block.

===============  =============  ============  =============  =============================
Write            Edge           Block length  Samples taken  Next blocks (first sample, k)
===============  =============  ============  =============  =============================
stop             B-44 to B+131  64            64             none
stop             B+132, B+138   64            64             B+139 (6), then none
retune to k = 5  B-44 to B+131  64            64             B+139 (5), B+310 (5)
retune to k = 5  B+132, B+138   64            64             B+139 (6), B+342 (5)
===============  =============  ============  =============  =============================

The edges tried were B-44, B-24, B-1, B, B+100, B+131, B+132 and B+138.

Not covered
-----------

* The studies were run at ACC_WIDTH = 32 only. The case generator was also run at 24, 25, 28 and
  30 into a scratch folder, and completed at each.
* The register-port timing is not part of the block-level model, and the cycle model takes each
  access at a given edge. The vectors carry the timing margins instead.
* Nothing here shows that the RTL matches the model. That is the job of the bench runs on the
  vectors in ``tests/cases``.
