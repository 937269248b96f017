Genista-RPC
===========

Genista-RPC is the ray payload and hit-attribute cache of a GPU ray-tracing core. It keeps up to 2,048 rays in flight in 1,024 resident slots of 64 bytes and spills parked rays to L2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   test
   integration
   model_checking
   constraints
   flow
   design_review
