================
FrontageRoad-GBS
================

FrontageRoad-GBS is the group-by aggregating radix sort unit of the analytics
accelerator, built on ASAP7 at 1.15 GHz as four hardened partitions under a top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   memories
   handoff
   release
