r14: the tree-step changes through global route
================================================

``make grt-pronghorn_ecc`` at commit 73278e0 in the working build, at four threads, from
the kit through the lane's GDS and the top's global route. It carries, beside all of
cea9148, the scan restitch by clock leaf, the clock gates clustered within 50 um, the
buffered ``test_mode`` and the flow's fanout limit of 64. It is compared with the top of
r13 (cea9148, the same lane, eight threads) at the same stages. Both are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 (cea9148)
     - r14 (73278e0)
   * - Placement, signal nets over 64 loads
     - 36 (largest 96 pins)
     - 0 (largest 65 pins)
   * - Tree step, leaf crossings in the chains
     - 
     - 4,109 to 859
   * - Tree step, hold buffers
     - 5,079
     - 1,962
   * - Tree step, setup against the 118 ps margin
     - +102.5 ps
     - +118.0 ps
   * - Global route, overflow
     - 0
     - 0
   * - Global route, wire length
     - 584,675 um
     - 594,491 um
   * - Global route, setup after repair, against 103 ps
     - +103.3 ps
     - +54.1 ps
   * - Global route, hold after repair
     - -19.0 ps (``readers[0]`` ``slots[1].word[2]/SI``)
     - -3.0 ps (``host_tdata[120]`` to ``u_host_ingest/beat_data[120]``)
   * - Global route, hold buffers
     - 216
     - 172

The restitch took hold buffers at the tree from 5,079 to 1,962 on the same lane, and the
worst hold at global route is no longer on a scan input. Setup at global route fell by
49 ps. The worst path is the enable of the stage 7 RS encoder's clock gate, the same
endpoint as in r11 (+57.6 ps there)::

    448.1 ^ u_row_release/taken_page$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_SL)
   1079.6 v stages[7].u_rs_encoder/u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   1207.7 ^ stages[7].u_rs_encoder/u_clock_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
    -58.5   library setup time
     54.1   slack (MET)

The gate's clock arrives 183 ps before the launching register's, from a leaf of the gate
tree (``clkbuf_leaf_11_core_clk``), and the ICG takes 58.5 ps of setup. The gate sits
ahead of its own subtree, so its clock is early by that subtree's insertion. Whether
the tighter gate clustering made this path worse than in r13, where another endpoint was
worst, was not separated.

Not checked: detailed route, extraction and sign-off of this configuration.
