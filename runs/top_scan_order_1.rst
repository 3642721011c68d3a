Top scan order and equivalence, run 1
=====================================

Run release_3 left the top's equiv and rtl open: the layout drove 18 of the 24 partition scan
inputs from top chain flops, where the RTL drives them from the top's ``scan_in`` ports, and a
changed macro input is a real difference in the netlist.

.. code-block:: text

   OPEN  equiv   fail macros: 18 of 995 macro inputs differ from the synthesised netlist:
                 u_slice3/scan_in[0], u_slice3/scan_in[3], u_slice2/scan_in[0] ...

Fix
---

The top's stitching now leaves each partition's scan input on its port, as in the RTL, and puts
the top's own flops behind the partition's scan output: the partition pin leaves the port net for
a net of its own, the top flops nearest that pin follow it in serpentine order, and the last
one drives ``scan_out`` through a buffer. A joined chain takes top flops only while it holds at
most 1,196 flops, leaving four for a late change in the partition. The routed-layout check
traces the chains in the new order and now also refuses a joined chain that ends on a
synchronizer's first stage.

Result
------

``signoff run signoff/avu.toml --only equiv,rtl`` on the routed top of commit dd927b1:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 21 s
   PASS  rtl          6 of 6 items passed, 30 s
         note: compared only with scan_en = 0

Both rows left signoff/pending, and so did the project's stand-in proof (``make
equiv-avu-final``), its netlist rewrite and its bad case. In the whole sign-off of run release_4
the top passes both, and the chains are 26 over 4,051 top flops, the longest 1,196 flops
(check-routed); scan shift passes through every chain.
