Project checks on bad input
===========================

Each check that the project writes was run once on a deliberately broken input, to see it fail. None of the
broken inputs is kept in the repository.

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what it printed
   * - partition checks after global placement (``make part-gpl-check``)
     - a copy of the functional SDC with ``smp_valid`` misspelled ``smp_vaild``
     - ``[WARNING STA-0366] port 'smp_vaild' not found``, ``check constraints match: FAIL``, ``check timing
       setup: FAIL``, exit status 2
   * - top checks after global placement (``make top-gpl-check``)
     - an SDC with an unknown name, a partition moved off its grid, and VDD disconnected from one cell
     - ``check constraints match: FAIL``, ``check partition placement: FAIL``, ``check supplies connected:
       FAIL``, exit status 1
   * - floorplan and scan targets (``make floorplan-check``)
     - a copy of the partition's config.mk with ``MAX_ROUTING_LAYER = TopMetal1`` and 40 um halos
     - ``check routing_layers: FAIL (MAX_ROUTING_LAYER TopMetal1, wanted Metal5)``, ``check keep_outs: FAIL
       (5440 cells inside a macro or its halo of 40 by 40 um)``, ``FLOORPLAN CHECK FAIL: 2 failed``, exit
       status 1
   * - model replay (``python3 model/nprach_model.py``)
     - one expected report corrupted, and a missing reports.hex
     - ``report 5 is ..., expected ...``, FAIL, exit status 1
   * - floating-point Doppler check (``python3 model/float_check.py``)
     - ``--doppler 33`` and ``--delay 60`` in place of the case's true values
     - a D error of -1104 units against the tolerance of 207, and a delay index of 15 against 12, exit status 1
   * - partition pins on the top's tracks (``make floorplan-check-top``, ``pin_tracks_*``)
     - the top's floorplan (commit 8b34c29) with ``u_part1`` moved 0.16 um east in a scratch copy
     - ``check pin_tracks_u_part1: FAIL (211 of 211 pin shapes off their tracks, first cfg_enable on Metal4 at
       2536.960 um)``, with the other three copies passing, ``FLOORPLAN CHECK FAIL: 3 failed``
   * - floor-history and beam-pipe checks (``make formal-floor-history``, ``make formal-beam-pipe``)
     - copies of the RTL with the floor history's gate enabled by rotate alone, and with beam-pipe stage 2
       released by stage 3's release register
     - ``DONE (FAIL, rc=2)`` with a failed miter assertion at step 3 (floor history) and in the base case (beam
       pipe), exit status 1

The top's check also fails on the real design, on 16 unconstrained endpoints ``scan_out[0..15]``. The
partitions' scan outputs are tied to 0 in the RTL until the flow stitches their chains, so the partition views
have no arc to them. This is open, with the scan stitching of the partitions.
