r12: trials on r11's top (clock layers, ECO routing, tree step)
===============================================================

Short trials on r11's databases and on a top rebuilt from them, each judged at the tree
step or at global route, or stopped. They decided the clock routing layers of cea9148, the
way the ECO stage routes, and the tree-step changes of 451d974. None went through
sign-off.

Clock routing layers
--------------------

The top was rebuilt from synthesis with the r11 lane, the tree estimated on M4 and M5, and
``set_routing_layers -clock`` in the global-route hook. The tree step gave 7 delay buffers
(39 in r11), 4,558 hold buffers and +108.2 ps of estimated setup.

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Global route
     - Setup (estimate)
     - Hold endpoints before repair
   * - M2 to M7 (r11)
     - no overflow
     - +57.6 ps
     - 652, worst -108.9 ps
   * - M4 and M5
     - overflow 958 (M5 781, M4 177), GRT-0116
     - 
     - 
   * - M4 to M7
     - no overflow after 17 extra iterations
     - +40.8 ps
     - 896, worst -119.5 ps

With M4 and M5 alone the overflow lay in the central channel of the lane cluster, where
the lanes block M1 to M5 and the lane outputs converge::

    [INFO GRT-0096] Final congestion report:
    M4              847469        154727           18.26%             2 /  0 / 177
    M5              954693        118110           12.37%             1 /  2 / 781
    [ERROR GRT-0116] Global routing finished with congestion.

The worst hold endpoint both times was a scan input in a slot of ``readers[0]``
(``slots[0].word[50]/SI``), where a gated slot clock follows an ungated neighbour. The
M4 to M7 run was stopped during hold repair at global route, still at -99.6 ps after 580
buffers, because the clean run below repeats it.

ECO routing
-----------

On a copy of r11's ``5_3_fillcell.odb`` one net's wire was destroyed and every other net's
guides were cleared, to see whether the router would route that net alone. It routed one
net's tracks (6 vertical and 5 horizontal wires) but then worked through the whole die in
its first pass, with the other wires as obstacles::

    Completing 60% with 375 violations.
    Completing 70% with 375 violations.
    elapsed time = 00:20:43, memory = 20337.75 (MB).

It was stopped by its 30 minute limit. The ECO script therefore destroys every wire and
routes from the guides. Its first part, run on r11 up to the routing, found::

    [INFO FLW-0921] ECO: setup 7.7 ps, hold -6.3 ps, 34 slew and 0 capacitance violations.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    [INFO FLW-0923] ECO: 50 new or resized cells.

The hold figure includes the lane views' early derate of 0.87, which r11 did not have.

Tree step
---------

Each trial ran ORFS's tree step on r11's ``3_place.odb`` (e: its ``3_3_place_gp.odb``
through placement first) at three or four threads, with r11's lane and layer RC.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaf crossings in the chains
     - Hold buffers
     - Setup (estimate)
   * - a
     - cea9148 hooks
     - 4,021
     - 4,638
     - +108.2 ps
   * - b
     - restitch, leaf members in their old order
     - 898
     - 1,695
     - +95.5 ps
   * - c
     - restitch, nearest member first
     - 898
     - 1,737
     - +107.3 ps
   * - d
     - c with clock gates clustered within 50 um
     - 898
     - 1,894
     - +118.0 ps
   * - e
     - d with test_mode buffered at the resize step
     - 894
     - 1,916
     - +118.4 ps

Trial b lost 12.7 ps of setup because a leaf's members, kept in their serpentine order,
put long scan wires on functional QN nets. In e the ``test_mode`` port drives one BUFx16f.
The fanout limit of 64 was not in these trials, because the resize step reads the SDC
written at the floorplan.

Not checked
-----------

No trial was routed in detail or extracted, so the skew, the SRAM offsets and the slew
after these changes are not known from them.
