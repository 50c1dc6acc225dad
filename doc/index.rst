Khaki-MMA
=========

Khaki-MMA is an output-stationary INT8 systolic matrix engine for the NPU of
an automotive ADAS SoC, built on ASAP7 as sixteen hardened tiles under a top
level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release
