ECO 1
=====

ECO 1 added the programmable limits of outstanding AXI writes and reads (``max_writes`` and
``max_reads`` in CONFIG) as a patch laid into release 1.1's routed top, signed off as a level of
its own, ``genista_rpc_eco1``, in release 1.2 (run record "ECO 1"). Release 1.3 rolled the patch
into the sources and laid the top out again, so no layout of main needs these files. They are
kept here as they were at commit d5f85c3, outside the build and CI, and they run only at that
commit, from the paths they had there:

==================================  ===========================================================
file here                           path at d5f85c3
==================================  ===========================================================
``rtl.patch``                       ``eco/eco1/rtl.patch``, the patch of the released RTL
``bench.patch``                     ``eco/eco1/bench.patch``, the testbench's patch
``murphi.patch``                    ``eco/eco1/murphi.patch``, the Murphi models' patch
``eco_sources.py``                  ``flow/eco_sources.py``, applies the patches to a copy
``genista_rpc_eco1.mk``             ``flow/genista_rpc_eco1.mk``, the ECO level's flow settings
``genista_rpc_eco1.json``           ``designs/genista_rpc_eco1.json``, the ECO level's design file
``genista_rpc_eco1.toml``           ``signoff/genista_rpc_eco1.toml``, its sign-off configuration
``genista_rpc_eco1.scandef``        ``handoff/genista_rpc_eco1.scandef``, its chain definitions
==================================  ===========================================================

To run them, check out d5f85c3 with an empty build folder and follow that commit's README
(``make signoff`` builds and signs off the ECO level after both base levels).
