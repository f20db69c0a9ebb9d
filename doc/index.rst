Luanda-PHE
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_model
   design_review
   integration
   checks
   release
