megrim-sr spike router
======================

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   design_review
   checks
