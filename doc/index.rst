Mikeno-L2F
==========

Mikeno-L2F holds the tags of a phone cluster's 1 MB L2 in eight bank
partitions around a spine of top logic, and flushes the cluster out of
coherence before it powers down. It is built in ASAP7 at 941 ps.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   verification
   plan_budgets
   plan_floorplan
   integration
   design_review
