.. ============================================================================
.. 02_first_placement.rst -- legalization failure at the first placement
.. ============================================================================

=====================================
Run 02: first placement (failed)
=====================================

The first run of ``make place`` on the run 01 netlist stopped in detailed
placement:

::

   [INFO DPL-0034] Detailed placement failed on the following 4285 instances:
   [ERROR DPL-0036] Detailed placement failed.

Cause
=====

The floorplan puts partial placement blockages (60% maximum density) over
the three channels between the macros, so that global placement leaves room
for the macro pin nets. The legalizer treats a partial blockage as a hard
one, and the registers that global placement had put at the macro pins
could not be legalized anywhere near.

Fix
===

``flow/place.tcl`` removes the partial blockages after global placement,
before scan stitching and legalization. The channel caps then shape global
placement only.

==================== ============= =============
Figure               Run 02        Run 03
==================== ============= =============
Legalized            no (4,285)    all cells
Max displacement     --            2.9 um
==================== ============= =============

Not checked: whether a softer cap would have served as well.
