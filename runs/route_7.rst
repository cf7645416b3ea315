Layouts of the mended bridge
============================

Commit ``aca58e1`` mends the bridge after a short core reset, in the 1.0
sources and in ECO 1's RTL patch, and ``67215e3`` lets ``test_mode`` end
the core's wait for the copy (the frozen bench failed without it,
``signoff_10.rst``). Every level has a new netlist. ``make
signoff-layouts`` built all six layouts again in a clean clone, as for
``route_6.rst``, eight router threads each: first at ``aca58e1``, then at
``67215e3``. The layouts below are those of ``67215e3`` with the ECO 1
scripts of ``23c50d2``.

Synthesized cells (buffers and ties included):

==============  ===========  ===========  ===========
source          release 2.1  ``aca58e1``  ``67215e3``
==============  ===========  ===========  ===========
1.0             48,162       48,478       48,368
release 1.1     48,533       48,559       48,458
grade           49,074       49,293       49,050
==============  ===========  ===========  ===========

Without buffers and ties the 1.0 netlist of ``67215e3`` has 46,182 cells,
12 more than release 2.1's 46,170.

ECO 1 and the reset tree
------------------------

The first ECO 1 layout of the base at ``aca58e1`` missed setup by 0.626 ns
after its route (TNS -3.071 ns, eight endpoints), on the recovery check at
the end of the core reset's buffer chain:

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
and which has room. On the layouts of ``67215e3`` that still missed by
1.275 ns, now at ``count_clipped[14]`` itself: its reset went to a copy at
the end of the chain, 0.27 pF of wire away, because new cells still on
their provisional copies counted as that copy's pins. Commit ``23c50d2``
disconnects every provisional pin first and counts only pins of the routed
database. 51 pins moved on each revision, the 17 resets of the new
flip-flops among them, 21 and 34 of them to a copy more than 30 um away.

========================================  ================  ================
ECO 1 route stage, setup and hold (ns)    base              second revision
========================================  ================  ================
``aca58e1``, fewest loads                 -0.626, +0.057    +0.302, +0.052
``aca58e1``, nearest copies (6be6446)     +0.141, +0.091    +0.376, +0.060
``67215e3``, nearest copies (6be6446)     -1.275, +0.072    +0.341, +0.068
``67215e3``, routed pins only (23c50d2)   +0.260, +0.072    +0.339, +0.068
========================================  ================  ================

ECO 1 added 345 cells and removed 179 on the base, 353 and 179 on the second
revision, with no repair round on either. No start cell moved or resized.
Its frozen exceptions were written again from these stages by ``make
frozen-except-eco1``.

Stage slacks
------------

Slow-corner setup and fast-corner hold slack from the flow's stage reports
of the final layouts (ns, on the flow's own extraction; setup against
9.615 ns for the 1.x levels and 8.741 ns for the grade):

======================  ==============  ==============  ==============  ==============  ==============  ==============
stage                   base            second rev.     base ECO 1      second ECO 1    base grade      second grade
======================  ==============  ==============  ==============  ==============  ==============  ==============
clock tree              +0.821, +0.051  +1.239, +0.063  -               -               +0.381, +0.060  +0.392, +0.012
global route            +0.723, +0.100  +0.773, +0.097  -               -               +0.319, +0.096  +0.411, +0.100
detailed route          +0.315, +0.018  +0.343, +0.064  +0.260, +0.072  +0.339, +0.068  +0.138, +0.015  +0.341, +0.065
last stage              +0.315, +0.057  +0.343, +0.051  +0.260, +0.072  +0.339, +0.068  +0.143, +0.050  +0.342, +0.054
======================  ==============  ==============  ==============  ==============  ==============  ==============

Final DEF checksums
-------------------

The SHA-256 sums of the six routed databases (``final.def``) of this build.
``make check-release-def`` compares a rebuild of a level with them, and
each level's layout checks run it.

::

    base  55b8193c927bdff49bc20fb666d2d5a78a26170094c606ec43f9f6cddfc9a392
    revb  ea55de95bc224c01161c6a6bc81dff4f34fa43078069c43989434c9a6c180885
    base_eco1  f810138081e96b39d3b8b0bc70b95715d585762046cc8cc36aee810f153f2ae2
    revb_eco1  4bff6dcd61f6e7ac6f624bd6092b9d2ef516e559f98898d53a98c3930de6b807
    base_g114  ddf678c10b0115fa5f854d466465e921665be348f62f101edc1ea177a5bfc9a7
    revb_g114  626ffd39bd014578d42c97c0c13fcf1e7b1cf853a692db40af4ef4a59b677d9e
