r04: lane without SLVT
======================

r02 left the whole design at 32.2% SLVT, over the specification's 32%, because ABC maps
the lane's XOR networks to SLVT wherever it is allowed. The lane was taken through
placement again with ``ASAP7_USE_VT = LVT RVT`` (commit f13b3a8 otherwise, work folder of
its own), so that synthesis, repair and the tree use LVT and RVT only.

.. list-table::
   :header-rows: 1

   * - Lane
     - Placed setup WNS, slow
     - SLVT in the lane
     - SLVT over the design
   * - LVT, RVT and SLVT (r02)
     - +52.2 ps
     - 39.4%
     - 32.2%
   * - LVT and RVT
     - +30.7 ps
     - 0%
     - about 17%

The lane keeps 31 ps of placed slack without SLVT, so the lane's configuration now sets
``ASAP7_USE_VT = LVT RVT``. The top keeps all three flavours (27.7% SLVT of its cells).
The Vt mix is measured again on the routed design.
