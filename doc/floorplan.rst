.. ===========================================================================
.. floorplan.rst  Floorplan of the macro and its derivation
.. ===========================================================================

=======================
Boninite-DPD floorplan
=======================

:Revision: 1.0 (release 1.0)

The floorplan places the eight SRAMs upright in columns along the north edge
and leaves a logic band along the south edge for the port registers, the
coefficient store and what the columns do not hold. ``flow/scripts/floorplan.tcl``
finds every object by query and derives every coordinate from the die size,
so the plan followed the synthesized area until the outline was fixed at RTL
freeze. The figures below are those of the frozen netlist (LANES = 2).

1 Outline
=========

The core holds the synthesized cells and the macros at 53% starting
utilization, in a die twice as wide as tall:

* core area = (cells + macros) / 0.53 = (13,572 + 9,831) um2 / 0.53 = 44,157 um2
* die height = sqrt(core area / 2) + 2 x 1.08 um, snapped to 0.864 um
* die width = 2 x die height

The snap makes the width a whole multiple of 1.728 um, which is 32 sites,
36 M5 tracks and 27 M7 tracks, so abutted instances share one track grid.
The core stands 1.08 um (20 sites, 4 rows) inside the die on every side,
which keeps the 0.192 um pins and the ends of the straps apart. The outline,
fixed at RTL freeze, is given below.

==========================  =====================
Item                        Value
==========================  =====================
Die                         300.672 x 150.336 um
Core                        298.512 x 147.960 um
Starting utilization        53.0%
South logic band            63.9 um high
==========================  =====================

2 SRAM columns
==============

Every SRAM is upright (R0 or MY) with its top on the core's north edge, so no
row under 14 um is left beside a macro. fakeram_256x128 is 16.72 x 84 um and
fakeram_256x64 16.72 x 42 um, with signal pins on one side edge in M4: R0
puts them on the west edge and MY on the east edge. The columns from west to
east are listed below.

================================  ======  =========  ==================================
SRAM                              Orient  Pins face  Neighbour in front of the pins
================================  ======  =========  ==================================
u_capture.u_cap_bank0 over bank1  MY      east       Basis generator region
u_basis.u_basis_bank0             R0      west       Basis generator region
u_basis.u_basis_bank1             MY      east       Register file region (regressor)
u_engine.u_mat_a0                 MY      east       Lane 0
u_engine.u_mat_b0                 R0      west       Lane 0
u_engine.u_mat_a1                 MY      east       Lane 1
u_engine.u_mat_b1                 R0      west       Lane 1
================================  ======  =========  ==================================

Capture bank 1 stands 0.192 um (four M4 pitches) under bank 0, so that its
obstruction keeps clear of the wire on bank 0's lowest read-data pin, 48 nm
above bank 0's lower edge. The two basis banks stand back to back, and the
capture column and matrix bank B1 are flush with the west and east edges of
the core. Each macro has a row halo of 1 um, and the region in front of
every pin edge is at least 10 um wide plus both halos.

3 Region widths
===============

The core width less the seven columns (7 x 16.72 um) is shared out among the
five logic regions between them. The shares follow the synthesized area of
what each region serves, as listed below. The south band under all of them
takes the rest of each unit.

===================  =====  ========  ====================================================
Region               Share  Width um  Contents
===================  =====  ========  ====================================================
Basis generator      0.24   43.55     Basis generator (2,340 um2), capture logic (195 um2)
Register file        0.10   18.15     Basis read registers, regressor and error registers
Lane 0, lane 1       0.21   38.11     One lane each (2,214 and 2,220 um2)
Middle               0.24   43.55     Gain unit (1,831 um2), engine control and pi registers
===================  =====  ========  ====================================================

The register file region is the narrowest that still holds a pin channel
(10 um and two halos) and rows long enough for taps. The middle region takes
the remainder, so rounding never moves matrix bank B1 off the east edge.

4 Pins
======

West and east pins share one band in the south logic band, from 8 um above
the core's south edge, on M4 with a pitch of 0.384 um. Each west pin has its
east partner at exactly the same y on the same layer (obs_in_* and obs_out_*,
ring_in_* and ring_out_*, scan_in[k] and scan_out[k]). ref_* sit on the south
edge from 10 um east of the south-west corner and coef_* end 10 um west of the
south-east corner, on M5 with a pitch of 0.576 um. Clocks, resets, scan_en
and test_mode sit on M5 at the north edge over the middle region, the gap
between matrix banks B0 and A1. M5 pins skip the positions of the M5 supply
straps.

5 Power grid
============

The grid is listed below. The M7 straps are the block's supply pins, which
the chip's M8 crosses.

=====  ==========  ========  ========  ===================================================
Layer  Direction   Width um  Pitch um  Role
=====  ==========  ========  ========  ===================================================
M1     horizontal  0.018     0.54      Followpin rails
M2     horizontal  0.018     0.54      Followpin rails
M5     vertical    0.12      5.4       Straps, crossing the SRAMs' horizontal M4 supply bars
M6     horizontal  0.288     5.4       Straps
M7     vertical    0.544     10.8      Straps and supply pins
=====  ==========  ========  ========  ===================================================

Vias between M6 and M7 use a cut pitch of 0.078 um, because the deck needs
45 nm between V6 cuts where pdngen's default array leaves 34. The block's
share of the IR-drop limit is 2.0%.

6 Trial placement
=================

The trial placement of the full RTL (run 03 in ``runs/``) left no
global-route overflow, with 17.5% of the routing resources in use (M2 and M3
about a third). The floorplan check measures the local utilization of each
region, which is given below.

=================  =================
Region             Local utilization
=================  =================
Basis generator    45.6%
Register file      40.4%
Lane 0             51.3%
Middle             52.7%
Lane 1             39.1%
South band         44.5%
=================  =================

No region is more than 8 points above the mean, and none is crowded enough
to move the columns, so the shares above stand. The widths are to be checked
again once the clock tree and timing repair add their cells.
