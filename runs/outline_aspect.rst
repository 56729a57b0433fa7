Outline aspect
==============

The floorplan check failed its outline item on the first full netlist::

  FAIL outline                core 304.56 x 64.80 um, aspect 4.70 against 5.0

Cause
-----

The core height was rounded up to the 2.16 um outline step, and the width then followed from
the area at 52% utilization. The ideal height was 62.8 um, so rounding up to 64.8 um took the
aspect 6% away from 5:1.

Fix
---

The height is now rounded to the nearest step, and the width still follows from the area.

============== ================== ======== ============
Rounding       core (um)          aspect   utilization
============== ================== ======== ============
up             304.56 x 64.80     4.70     51.9%
nearest        317.52 x 62.64     5.07     51.7%
============== ================== ======== ============
