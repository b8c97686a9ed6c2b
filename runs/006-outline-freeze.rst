Outline freeze
==============

The RTL froze at commit c8b0218. Its synthesis gave 48,809 cells, 10,651 of them registers, and 7,128.1 um2
of cell area beside the 10,533.6 um2 of the 17 macros. We derived the core once from these figures and wrote
it into the floorplan settings as ``CORE_WIDTH`` and ``CORE_HEIGHT``:

- 52% starting utilization needs (7,128.1 + 10,533.6) / 0.52 = 33,964.8 um2 of core.
- At the planned aspect of 1.46 the height is 152.5 um. Heights go in steps of eight rows (2.16 um), so it
  rounds up to 153.36 um.
- The width is 33,964.8 / 153.36 = 221.47 um, which rounds to 4,101 sites or 221.454 um.

The die adds 2.16 um on each side and measures 225.774 x 157.680 um. The floorplan stage now takes the core
from the settings and stops if it is not a whole number of sites and of eight-row steps. Macro rows, pins,
supply straps and bumps are all placed from the core, so later RTL or ECO changes leave them where they are.
The floorplan check fails any layout whose core differs from the frozen one (``outline frozen``).

Between run 003 and the frozen RTL the cells grew by 7.2 um2. That alone widened the derived core by one site
and moved every macro east of the first channel, which shows why the outline could not stay derived.

=====================  ==================  ==================
figure                 run 003             frozen
=====================  ==================  ==================
cell area              7,120.9 um2         7,128.1 um2
core                   221.400 x 153.360   221.454 x 153.360
aspect                 1.444               1.444
utilization at start   52.00%              52.00%
channels / north gap   17.53 / 34.25 um    17.54 / 34.26 um
=====================  ==================  ==================

The committed test case ``tests/cases/macro_flipped.def`` still has the core of run 003. The negative test of
the floorplan check leaves the new ``frozen`` group out, so it fails on the flipped macro alone as before.
