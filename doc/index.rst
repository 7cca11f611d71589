trencher-vr
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   verification
   design_review
