megrim-sr spike router
======================

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   eco
   design_review
   checks
