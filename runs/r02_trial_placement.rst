r02: trial placement of both levels at 943 ps
=============================================

``make place-row_lane``, ``make lane-abstract`` (placed lane) and ``make
place-pronghorn_ecc`` on commit 471ca33 with ROW_LANES = 3. Scan flops are swapped after
the floorplan and the eight chains stitched after global placement, so the slack includes
them, with 5% OCV and the uncertainties of the SDC. Slack from ``make timing-LEVEL``
(``build/LEVEL/timing_3_place.txt``), ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS, slow
     - TNS
     - Hold WNS, fast
     - Cells placed
     - SLVT
   * - row_lane
     - +52.2 ps
     - 0
     - +3.5 ps
     - 7,031
     - 39.4%
   * - pronghorn_ecc
     - +64.8 ps
     - 0
     - -16.8 ps
     - 34,070
     - 27.7%

Both levels meet the trial goal of -47 ps (5% of the period) with room. The tool's own
lines::

    corner slow: worst setup slack 52.2 ps, worst hold slack 13.6 ps     (row_lane)
    corner slow: worst setup slack 64.8 ps, worst hold slack 11.4 ps     (pronghorn_ecc)
    corner fast: worst setup slack 263.2 ps, worst hold slack -16.8 ps   (pronghorn_ecc)

The worst top setup path runs from an output FIFO entry to the channel output register
(a max-delay path), and the lane's from ``done_syndrome`` to its output budget. The hold
miss is the SRAM's 50 ps hold on ``wd_in`` with an ideal clock, which the early SRAM
clock branch is planned to meet after the tree.

The same two netlists were placed again in a second work folder with the same settings,
and the floorplan check on that placement (``scripts/check_floorplan.py``) passed 34 items:
die 282.96 x 176.85 um (1.6000), flat utilization 47.9%, sign-off's utilisation 53.5%
with lane outlines, 6,752 of 6,752 flops on eight chains with chain 7 on ch_clk, and 737
of 737 in the lane's chain. Global route of the placed top without a tree gave no
overflow.

.. image:: r02_pronghorn_ecc_place.png

Open after this run: the Vt mix over the whole design is 32.2% SLVT (27.7% of the top's
34,070 cells and 39.4% of each lane's 7,031), just over the specification's 32%.
