isu_slice
=========

``isu_slice`` is the lane-pair VLIW issue and register-file slice of a GPU
SIMD engine, closed at 1.0 GHz in ASAP7 with seven metal layers.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
