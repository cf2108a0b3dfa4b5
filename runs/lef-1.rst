============================================
Run lef-1: LEF of release 2.0 against 1.1
============================================

Release 1.1 was rebuilt from its commit e262cf3 in a worktree with an empty
build folder and an empty HOME (``make route THREADS=8``, then ``make
eco-views THREADS=8``, 34 minutes). Its LEF view equals the one of the release
run signoff-6 byte for byte (sha256 610418ad). The LEF view of release 2.0,
written by ``make views`` from the layout of run route-8 at commit edd3071,
was compared with it by ``make lef-compare`` (checks/compare_lef.py):

=====================================  =========================================
Item                                   Result
=====================================  =========================================
Macro SIZE and CLASS                   equal, 205.200 x 164.160 um, BLOCK
Signal pins, direction, use, shapes    equal, 663 pins
VDD and VSS shapes (M8 and M9 straps)  equal, 34 shapes each
Obstructions by layer                  equal, M1 to M7
Whole comparison                       LEF COMPARE EQUAL, 675 items
=====================================  =========================================

The two files are also equal byte for byte (sha256 610418ad). The comparison
reads what the LEF states. It does not read the GDS, whose cells inside the
block differ by design.
