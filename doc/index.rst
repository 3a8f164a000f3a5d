megrim-sr spike router
======================

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   power
   eco
   design_review
   checks
