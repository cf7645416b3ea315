Layouts of the mended RTL
=========================

Commit ``1e5702a`` mends three faults of the RTL (the copies of the other
domain's reset, a table write acknowledged before a core reset, and a stop
of the stream before a record is full), in the 1.0 sources that ECO 1 and
the grade patch start from. Every level therefore has a new netlist, and
``make signoff-layouts`` built all six layouts again from it, the 1.0 pair
side by side, then both ECO 1 levels on the new 1.0 databases beside both
grade layouts, eight router threads each. It took 6 minutes.

Synthesized cells (buffers and ties included), against release 2.0:

==============  ===========  ==========
source          release 2.0  mended
==============  ===========  ==========
1.0             48,325       48,378
release 1.1     48,411       48,444
grade           49,007       49,189
==============  ===========  ==========

Each layout's slow-corner setup and fast-corner hold slack from the flow's
stage reports (ns, on the flow's own extraction; setup against 9.615 ns for
the 1.x levels and 8.741 ns for the grade):

======================  ==============  ==============  ==============  ==============  ==============  ==============
stage                   base            second rev.     base ECO 1      second ECO 1    base grade      second grade
======================  ==============  ==============  ==============  ==============  ==============  ==============
clock tree              +0.805, +0.054  +0.952, +0.069  -               -               +0.305, +0.031  +0.464, +0.020
global route            +0.541, +0.095  +0.392, +0.089  -               -               +0.336, +0.100  +0.481, +0.097
detailed route          +0.306, +0.070  +0.390, +0.060  +0.306, +0.070  +0.406, +0.058  +0.217, +0.046  +0.068, +0.059
last stage              +0.456, +0.053  +0.410, +0.050  +0.306, +0.070  +0.406, +0.058  +0.177, +0.050  +0.068, +0.052
======================  ==============  ==============  ==============  ==============  ==============  ==============

ECO 1 added 363 cells and removed 176 on the base, 366 and 173 on the
second revision, with no start cell moved or resized. Its frozen exceptions
(``signoff/ova_rx_eco1.frozen.toml``, ``signoff/ova_rx_revb_eco1.frozen.toml``)
were written again from these ECO stages by ``make frozen-except-eco1``.

Final DEF checksums
-------------------

The SHA-256 sums of the six routed databases (``final.def``) of this build.
``make check-release-def`` compares a rebuild of a level with them, and
each level's layout checks run it.

::

    base  5915d1f5ae7d7906ca619d8bc3bfb25f6d5b479d68cfd72bcfc26b0c34ffaec2
    revb  8ac07e9f51d6fd6206ad169e1ad4673ca3566afb60237ee88fbb6f168b057959
    base_eco1  d2f3a18d600af1d195b4d9d2cd8f5436ea5f8734ab6b3bea7b3f8f7ae03e5360
    revb_eco1  4b96286891f6ee84eebca6e3000c08a9c2ff21368ca95e1a84572e8c014b4fd5
    base_g114  4d5871e7eedc4617491e92d7305933e1dca6c3b4a2ee1cf222522d0604806486
    revb_g114  dc1e18625ea4bc791cd55fc95ca121a8220422943e394171735e74e28a899da8
