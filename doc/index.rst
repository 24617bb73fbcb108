Shufflet-KVS
============

Shufflet-KVS is the hash-partitioned key-value scan accelerator of the key-value SSD controller. Four scan
lanes filter key-sorted flash pages, and the top merges their matches by partition into one stream for the
host DMA engine.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   flow
