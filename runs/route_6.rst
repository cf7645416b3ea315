Layouts of the mended RTL
=========================

Commits ``1e5702a`` and ``d768e34`` mend three faults of the RTL (the
copies of the other domain's reset, a table write acknowledged before a core
reset, and a stop of the stream before a record is full), in the 1.0 sources
that ECO 1 and the grade patch start from. Every level therefore has a new
netlist, and ``make signoff-layouts`` of commit ``e45a79e`` built all six
layouts again from it in a clean clone, the 1.0 pair side by side, then both
ECO 1 levels on the new 1.0 databases beside both grade layouts, eight
router threads each. It took 7 minutes. A first build of ``1e5702a`` alone
closed as well; ``d768e34`` changed the register side's wait and so every
layout again.

Synthesized cells (buffers and ties included), against release 2.0:

==============  ===========  ==========
source          release 2.0  mended
==============  ===========  ==========
1.0             48,325       48,162
release 1.1     48,411       48,533
grade           49,007       49,074
==============  ===========  ==========

Each layout's slow-corner setup and fast-corner hold slack from the flow's
stage reports (ns, on the flow's own extraction; setup against 9.615 ns for
the 1.x levels and 8.741 ns for the grade):

======================  ==============  ==============  ==============  ==============  ==============  ==============
stage                   base            second rev.     base ECO 1      second ECO 1    base grade      second grade
======================  ==============  ==============  ==============  ==============  ==============  ==============
clock tree              +0.975, +0.093  +1.056, +0.038  -               -               +0.419, +0.084  +0.395, +0.011
global route            +0.579, +0.095  +0.891, +0.100  -               -               +0.412, +0.093  +0.074, -0.042
detailed route          +0.248, +0.038  +0.414, +0.082  +0.179, +0.053  +0.414, +0.051  +0.303, +0.072  +0.278, +0.045
last stage              +0.248, +0.060  +0.414, +0.056  +0.179, +0.053  +0.414, +0.051  +0.303, +0.054  +0.278, +0.051
======================  ==============  ==============  ==============  ==============  ==============  ==============

ECO 1 added 359 cells and removed 192 on the base, 359 and 188 on the
second revision, with no start cell moved or resized. Its frozen exceptions
(``signoff/ova_rx_eco1.frozen.toml``, ``signoff/ova_rx_revb_eco1.frozen.toml``)
were written again from these ECO stages by ``make frozen-except-eco1``.

ECO 1 at commit ``34bd13e``
---------------------------

On the base the first ECO 1 layout of these netlists left seven new
flip-flops with no ungated leaf within 80 um, and they shared one new leaf
buffer while up to 815 um apart. Sign-off measured 369 ps of clock slew at
them (limit 150 ps) and the layout checks found their arrivals 0.48 ns past
the old registers' span. Commit ``34bd13e`` lets such a flip-flop take the
nearest leaf with room within 300 um first. Both ECO 1 layouts were then
built again (the 1.0 and grade layouts came out byte for byte as before):
every new flip-flop joined an existing leaf, no leaf buffer was added, the
new sinks lie within the old span (``make eco-clock-sinks``), and the last
stage gives setup and hold of +0.143/+0.052 ns on the base and
+0.415/+0.053 ns on the second revision. Their frozen exceptions were
written again, and the checksums below are these layouts'.

Final DEF checksums
-------------------

The SHA-256 sums of the six routed databases (``final.def``) of this build.
``make check-release-def`` compares a rebuild of a level with them, and
each level's layout checks run it.

::

    base  819975d963b29a51b5e47947d0e218c350ab864c477fe3eb43f6fadd3749cfa3
    revb  7c052012083a9c4ff663ef2cf4ea23861713d1b0c661756b37d183633398d330
    base_eco1  b20b7bf3cc2b3a35759b8acf6d8eb620570e8e6b00a1fc003d639038b608fa5e
    revb_eco1  e0c80402fd962186ba066bd6117030d27a26c72c11bb5557e446a090217db6e5
    base_g114  fdd90e16870c0083b0fbf4fd86a3f5f8bc72160663e602f9e160d43e7e490d07
    revb_g114  28fa7f00acf8e39250079f9b2365e4e848eeea46efd45e7687cccfaad9398eee
