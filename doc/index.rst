Alnair-LSU
==========

Alnair-LSU is the queue load/store unit of one baseband DSP core in ASAP7 at
800 MHz. It holds 128 circular queues of 128-bit lines in four slices and
connects the core's four vector slots and the accelerator fabric to them.

.. toctree::
   :maxdepth: 2

   interface
   specification
   integration
   design_review
   protocol_models
   grade_report
