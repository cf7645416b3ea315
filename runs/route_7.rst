Layouts of the mended bridge
============================

Commit ``aca58e1`` mends the bridge after a short core reset, in the 1.0
sources and in ECO 1's RTL patch, so every level has a new netlist. ``make
signoff-layouts`` of ``aca58e1`` built all six layouts again in a clean
clone, as for ``route_6.rst``, eight router threads each.

Synthesized cells (buffers and ties included):

==============  ===========  ===========
source          release 2.1  mended
==============  ===========  ===========
1.0             48,162       48,478
release 1.1     48,533       48,559
grade           49,074       49,293
==============  ===========  ===========

Without buffers and ties the 1.0 netlist grows by 42 cells (46,170 to
46,212). The rest is synthesis placing 274 more buffers and 311 more
inverters in the new netlist.

ECO 1 and the reset tree
------------------------

The first ECO 1 layout of the base missed setup by 0.626 ns after its
route (TNS -3.071 ns, eight endpoints), on the recovery check at the end of
the core reset's buffer chain:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: u_resp5.wen_q$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
      2    0.157    0.994    0.929    6.020 ^ load_slew40847/X (sg13g2_buf_1)
                                     11.419   data arrival time
                                     -0.626   slack (VIOLATED)

The ECO took the reset of each new flip-flop from the net of the reset tree
with the fewest loads, wherever it stood, and placed the flip-flop at the
mean of all its neighbours, that net's loads included. Seven of the
sixteen ``count_clipped`` flip-flops landed on nets of the chain that feeds
the response SRAMs' control registers, with long wires (``count_clipped[5]``
177 um from its first place), and the repair round cannot resize or move
the chain's start cells. The same arrival on the 1.0 layout is 8.7 ns,
+2.06 ns of slack. In release 2.1 the same rule gave +0.143 ns on its base
layout.

Commit ``6be6446`` leaves such provisional pins out of the placement and
then moves each one to the copy of its value whose nearest pin is closest
and which has room. 48 pins moved on the base and 40 on the second
revision, the 17 resets of the new flip-flops among them.

==================================  ================  ================
ECO 1 route stage, setup and hold   base              second revision
==================================  ================  ================
first build (``aca58e1``)           -0.626, +0.057    +0.302, +0.052
nearest copies (``6be6446``)        +0.141, +0.091    +0.376, +0.060
==================================  ================  ================

ECO 1 added 348 cells and removed 182 on the base with no repair round,
and 350 and 181 on the second revision with 7 cells of its repair round.
No start cell moved or resized. Its frozen exceptions were written again
from these stages by ``make frozen-except-eco1``.

Stage slacks
------------

Slow-corner setup and fast-corner hold slack from the flow's stage reports
(ns, on the flow's own extraction; setup against 9.615 ns for the 1.x levels
and 8.741 ns for the grade):

======================  ==============  ==============  ==============  ==============  ==============  ==============
stage                   base            second rev.     base ECO 1      second ECO 1    base grade      second grade
======================  ==============  ==============  ==============  ==============  ==============  ==============
clock tree              +0.817, +0.044  +0.831, +0.055  -               -               +0.333, +0.046  +0.391, +0.008
global route            +0.331, +0.086  +0.820, -0.276  -               -               +0.369, +0.099  +0.427, +0.075
detailed route          +0.415, +0.080  +0.399, -0.152  +0.141, +0.091  +0.367, +0.081  +0.277, +0.071  +0.013, +0.053
last stage              +0.415, +0.053  +0.422, +0.058  +0.141, +0.091  +0.376, +0.060  +0.277, +0.054  +0.056, +0.051
======================  ==============  ==============  ==============  ==============  ==============  ==============

The second revision's hold misses after global and detailed routing are
repaired by the flow's ECO stage, as in earlier builds. The second
revision's grade layout keeps 0.056 ns of setup, against 0.278 ns in
release 2.1.

Final DEF checksums
-------------------

The SHA-256 sums of the six routed databases (``final.def``) of this build,
the 1.0 and grade layouts of ``aca58e1`` and the ECO 1 layouts of
``6be6446``. ``make check-release-def`` compares a rebuild of a level with
them, and each level's layout checks run it.

::

    base  b85b40a91a532376fad18b02b7b97852ea1f7c5b05e16d67e6eda25684f78250
    revb  50b4220e9f85aa0a5dea85cf88a25b480f2f3204c294e799c51a698f9493dc66
    base_eco1  728a721c9833e3a9f76ee5bf2b624aa67502fb79c764cbc0dc5aa2047396717d
    revb_eco1  653912e2e3c51681976e80544003888bf4c84f96f88248bf9e1f8328b7640153
    base_g114  722cf171795b239cfbc53a4a6c0268390f77f5a09888fbe068cb62251f123863
    revb_g114  8af49197ac263d87300b2befd26b22598543a3ff63a3555990316675efa6109b
