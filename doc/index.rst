Frombork-FIP port
=================

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   ingress
   transmit_and_registers
   receive_lanes
   egress_core
   protocol_models
   floorplan
   clock_and_route
   own_checks
   design_review
   speed_grade
   integration
