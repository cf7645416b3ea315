Buckram-OVA receiver: integration
=================================

The receiver ``ova_rx`` goes into the chip's top level as one hard block in
IHP SG13G2. It holds 16 SRAM macros, runs on two asynchronous clocks and has a
scan shift mode. Its outline is an L: the bounding rectangle less a notch at
the northeast corner, which is left to the ADC capture block
(:doc:`floorplan`, section "Outline"). These notes say what we hand over for
each outline revision and what the top must do with it.

Views
-----

``make views-base`` and ``make views-revb`` write the views of each revision
into ``build/views_base/`` and ``build/views_revb/``, and ``make views`` does
the same for ``ROUTE_REV`` (``base`` by default). They start from the routed
layout of the revision, and make runs the layout flow up to it first where it
is out of date.

===================================  ===================================================================
file                                 contents
===================================  ===================================================================
``ova_rx.gds``                       the layout, a copy of the flow's final GDS
``ova_rx.lef``                       abstract: outline, pins with their antenna figures, obstructions
``ova_rx_slow.lib``                  timing model at the slow corner
``ova_rx_typ.lib``                   timing model at the typical corner
``ova_rx_fast.lib``                  timing model at the fast corner
``ova_rx.v``                         routed netlist, flat, without fill cells
``ova_rx.spef``                      parasitics of the routed wires
``ova_rx_func.sdc``                  functional constraints, as sign-off reads them
``ova_rx_shift.sdc``                 scan shift constraints, as sign-off reads them
``ova_rx_model.sdc``                 the functional constraints that the models were written from
``logs/``                            one log for each session of the layout tool
===================================  ===================================================================

Both SDC files source ``/opt/signoff/sdc.tcl``. They propagate the clocks and
count the port budgets from the registers' clock arrival only where
``::clock_tree_built`` is set to 1, which it must be for the routed block.

``make check-views`` (``check-views-base``, ``check-views-revb``) holds the
views against the routed DEF and fails on any difference:

- the abstract's size equals the DEF's die;
- every DEF pin is in the abstract at the same place, counted from the die's
  lower-left corner, and every signal pin is in every model;
- every model marks ``clk_core`` and ``clk_reg`` as clocks and has timing arcs;
- the abstract leaves TopMetal2 free;
- every other view exists and is not empty.

Corners
-------

Each model is written in a tool session that loads only its own corner's
libraries. With several corners loaded, a fast model takes the slow corner's
clock-to-output delays, which hides hold misses at the top.

======  ======================  ======================  ==================================
corner  standard cells          SRAMs                   used for
======  ======================  ======================  ==================================
slow    1.08 V, 125 C           1.08 V, 125 C           setup, transition and load limits
typ     1.20 V, 25 C            1.20 V, 25 C            nominal timing
fast    1.32 V, -40 C           1.32 V, -55 C           hold
======  ======================  ======================  ==================================

The kit has no SRAM view at -40 C, so the fast corner pairs the cells' -40 C
view with the SRAMs' -55 C one, as the layout flow does.

Each model is a single cell ``ova_rx`` in functional mode, timed with
propagated clocks on the extracted wires. It contains:

- for each clock, the earliest and latest clock-tree latency to the block's
  registers and macros, the shortest period and the pulse widths;
- setup and hold checks of every data input against its clock;
- two clock-to-output arcs for every output, of which the one with an
  ``sdf_cond`` holds the early times;
- pin capacitances and transition limits.

The port checks contain the SDC's 5% derates, while the clock-to-output arcs
and the clock-tree latencies do not. Clock uncertainty is not in the models
and is left to the top. The models are written without the SDC's
``set_driving_cell``, because the model would otherwise count the driver into
every arc from an input, and the top drives the ports with its own cells.

Abstract
--------

The abstract is the bounding rectangle, 2500.32 x 1666.98 um in the base and
2500.32 x 1606.50 um in the second revision. Metal1 to TopMetal1 are
obstructed over the whole rectangle, and TopMetal2 is free.

The abstract must be cut to the L shape before the capture block is placed in
the notch. The notch is the rectangle from (1667.04, 1111.32) to the die's
upper right corner, 833.28 x 555.66 um in both revisions, in the block's own
coordinates. Inside the block it is a placement blockage and a routing
obstruction on every layer, so the block's wiring keeps clear of it: by 1 um
on Metal1 to Metal4 and by half the core margin (3.84 um in x, 3.78 um in y)
on Metal5 and above. The ADC pins stand on the notch's east-facing edge, on
Metal3, with their centres from y = 1300.32 to 1478.40.

The second revision's die starts at y = 60.48 in the base's coordinates, and
its DEF and GDS keep those coordinates. Its abstract keeps them too and puts
the outline's lower-left corner on the placement point with
``ORIGIN 0 -60.48``. ``FOREIGN ova_rx 0 0`` places the GDS cell's origin at
the block's own (0, 0) in both revisions. A tool that ignores ORIGIN would
place the second revision 60.48 um too high.

Supply pins
-----------

The supply pins are ``VDD`` and ``VSS`` on the block's TopMetal1 straps,
4 um wide, a pair every 75.6 um from 28 um (33 shapes of VDD and 34 of VSS in
the base). The top joins them from its TopMetal2 straps by vias alone (a
macro grid with only ``add_pdn_connect``). Nothing of the block is on
TopMetal2, which belongs to the top. The SRAMs' supply pins are joined inside
the block.

Clocks and ports
----------------

========  ==================  =================  ================
clock     period              setup uncertainty  hold uncertainty
========  ==================  =================  ================
clk_core  9.615 ns (104 MHz)  0.3 ns             0.05 ns
clk_reg   40 ns (25 MHz)      1.0 ns             0.05 ns
========  ==================  =================  ================

The two clocks are asynchronous. Every crossing between them is bounded
inside the block by ``set_max_delay`` with ``-ignore_clock_latency``.

The port budgets of the functional SDC are the time that the top may use
outside the block. Each is counted from the mean clock arrival at the block's
registers, not from the clock port, so the top's clock tree must allow for
the latency that the models give.

====================================================  ========  ============  ============
ports                                                 clock     input (ns)    output (ns)
====================================================  ========  ============  ============
``s_adc_*``                                           clk_core  0.0 to 3.4
``m_res_tready``                                      clk_core  0.0 to 4.8
the other ``m_res_*``                                 clk_core                0.0 to 4.8
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  clk_reg   0.0 to 18.0
``reg_rdata``, ``reg_ack``                            clk_reg                 0.0 to 18.0
``rst_core_n``, ``scan_en``, ``test_mode``            clk_core  0.0 to 3.846
``scan_in[6:0]``                                      clk_core  0.0 to 3.846
``scan_out[6:0]``                                     clk_core                0.0 to 3.846
``rst_reg_n``, ``scan_in[7]``                         clk_reg   0.0 to 16.0
``scan_out[7]``                                       clk_reg                 0.0 to 16.0
====================================================  ========  ============  ============

The budgets of 3.846 ns and 16.0 ns are 0.4 of the clock's period.

Sign-off drives every input with an ``sg13g2_buf_4`` and loads every output
with 20 fF.

Each reset port also reaches the synchronizer of the other clock domain.
``rst_core_n`` must reach the clk_reg synchronizer within 13.461 ns, and
``rst_reg_n`` the clk_core synchronizer within 25.615 ns (the port's budget
plus one clk_core period), with no hold check. The models leave out
exceptions given with ``-to`` or ``-through``, so they check each reset
against the other clock like an ordinary input, which is tighter than the SDC.

Modes
-----

- ``func``: ``scan_en`` and ``test_mode`` are held at 0. The models are of this
  mode, and in them ``scan_en``, ``test_mode`` and the six unread padding bits
  of ``s_adc_tdata`` (14, 15, 30, 31, 46, 47) have no arcs.
- ``shift``: ``scan_en`` and ``test_mode`` are held at 1, both clocks run at
  50 ns (20 MHz), and every port has a budget of 20 ns. There is no model of
  this mode, so the top times it flat from ``ova_rx_shift.sdc`` with the
  netlist and the SPEF.

Not delivered or not yet checked
--------------------------------

- There is no timing model of the shift mode, no power model and no CDL
  netlist for a top-level LVS.
- The SPEF is one extraction with the kit's rules, and every corner's model
  is timed on it, as sign-off times every corner on one extraction. Sign-off
  sets its own via resistances, so its SPEF differs from ours in the via
  resistors (net capacitances agreed within 2% on the nets compared).
- No top-level timing has been compared between the models and the flat
  netlist with its SPEF.
- The antenna figures in the abstract come from the layout tool and have not
  been checked against the kit's antenna deck at a top level.
- ``make views-base``, ``make views-revb`` and their checks have been run on
  the signed-off layouts of both revisions (``runs/signoff_2.rst``), and the
  checks passed. The second revision's ORIGIN has not been read back by a
  top-level tool.
