Potosi-ZRU
==========

Potosi-ZRU is the depth-resolve and plane-compressed writeback unit of a
tile-based GPU core, built in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   verification
   design_review
   integration
