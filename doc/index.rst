Sumner-SJU
==========

Sumner-SJU is the sparse stream join cluster of the sparse attention and convolution accelerator. It has sixteen join lanes in eight hardened tiles around a top level that holds the follower array in sixteen SRAM banks, and is placed twelve times on the chip. The specification defines the design and its function, and the interface defines what is seen at the ports and registers. The protocol model records the model checking of the line request, credit and return protocol, the design review keeps the faults found in the plan and how each was closed, and the integration notes are written for the chip team.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_model
   design_review
   integration
