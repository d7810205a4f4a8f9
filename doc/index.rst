.. ============================================================================
.. index.rst : Vryburg-TNR documentation contents
.. ============================================================================

Vryburg-TNR
===========

.. toctree::
   :maxdepth: 2

   specification
   schedule
   interface
   integration
   verification
   design_review
   releases
