Slice clock tree, run 1
=======================

The slice gets its clock tree and the repair behind it with setup and hold met at SS and FF.

Cause
-----

The first tree was built from the libraries' own choice of buffers, all RVT. Its insertion delay
was 304 to 310 ps, and the 5% derates on the branches that launch and capture do not share cost
the MAC product paths about 40 ps after reconvergence credit. Setup then failed by 23 ps at SS. The
same derates put the input ports 53 ps behind their registers for hold, because an input is timed
from the early arrival at the reference register and captured on the late one.

Fix
---

* The tree is built from SLVT buffers (``BUFx4f`` to ``BUFx16f``) with a skew limit of 25 ps.
* The constraints are read again after the tree with ``::clock_tree_built`` set, so the port
  budgets count from the mean clock arrival.
* Setup and hold are repaired in one pass with both corners loaded, with 10 ps of setup margin
  and 5 ps of hold margin. A second session in shift mode found no hold miss, because the
  functional constraints leave ``scan_en`` free.
* The tree builder hangs each memory clock pin on a leaf buffer of its own inside the register
  tree, so the memories were left on it. Their arrival lies within 20 ps of the registers that
  feed them.

Results
-------

=====================================  ===========  ===========
Figure, before repair                  RVT tree     SLVT tree
=====================================  ===========  ===========
insertion delay (ps)                   304 to 310   186 to 197
skew by the tree builder (ps)          6.5          10.7
worst setup slack, SS (ps)             -23.3        -13.2
worst hold slack, SS (ps)              -71.2        -56.2
worst hold slack, FF (ps)              -38.7        -36.0
=====================================  ===========  ===========

After repair on the final floorplan (run 1 of the route stage), the tree has 232 buffers and an
insertion delay of 204.5 to 210.8 ps, and repair added 609 hold buffers:

.. code-block:: text

   utilization 45.26 %
   slow setup worst slack 33.4 tns 0.000
   slow hold worst slack 14.4 tns 0.000
   fast setup worst slack 292.2 tns 0.000
   fast hold worst slack 5.2 tns 0.000

The clock gates are reached about 140 ps ahead of their registers, which the skew reports count.
Their enable paths were not looked at on their own.
