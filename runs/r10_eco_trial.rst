r10: ECO trial on the routed top (SRAM clock branches)
=====================================================

The tree step aims the SRAM clock branches on estimated wires. We tried trimming them on
the routed r09 top, in a work folder of its own (``build/eco_trial``), with a script run by
ORFS's ``run`` target on ``5_3_fillcell.odb``. It extracted the wires with OpenRCX, read the
SPEF into both corners and measured each SRAM clock pin against the core_clk register
mean at the slow corner:

.. list-table::
   :header-rows: 1

   * - Offset before the mean
     - SRAM pins
     - Planned edit
   * - over 90 ps (91.0 to 167.2 ps)
     - 14
     - 1 to 3 BUFx2 delay buffers ahead of the pin buffer
   * - 60 to 90 ps
     - 4
     - none

No pin was late. The first attempt stopped on ``pages[0].banks[0]``, whose pin buffer is fed
through delay buffers from the tree step, so the script now walks up through them. The
second placed 22 buffers (total displacement 12.1 um) and destroyed the wires of 36 nets,
then closed the incremental global route and ran the detailed router::

    [INFO CTS-0912] ECO: 36 nets to route again.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 696702 violations.
        Completing 40% with 696702 violations.

The router had rebuilt the tracks of every net (186,812 vertical wires) and routed them
from the guides beside their existing wires. We stopped it. An ECO on this database must
destroy every wire and route from the guides, which costs about as much as the first
detailed route (about 66 minutes at eight threads), or route only the changed nets in a session
that holds the others. Neither was tried, and the ECO stage is not part of the flow yet.
