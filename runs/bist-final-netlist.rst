Memory BIST on the routed netlists of layout r013
=================================================

The decoder holds 26 SRAM macros. The top's BIST controller (u_bist) runs one March C- over addresses 0 to 511 on
its 14 macros: the 12 posterior banks and the decoded-bit buffer (512x64 each) and the descriptor queue (64x64).
At the same time each slice's engine runs the same March on its two 512x16 two-port sign macros and its 256x32 record
macro, and then four patterns on its Q-buffer latch array. The results come back as 30 fail bits (26 macros and 4
Q buffers), which the BIST_FAIL register and the TAP's BIST_STATUS register both show (the interface description,
sections Registers, Test access port and Memory BIST).

This record shows the BIST passing on the routed netlists of both levels together, started once from the TAP and
once from AHB, and failing on stuck read data bits. Bench and make rules are at commit d0db1e5.

The bench
---------

tests/bist/bist_tb.sv drives the top's ports with the project's TAP and AHB drivers (tb/tap_driver.sv,
tb/ahb_master.sv). It releases the three resets from an all-X start, checks that the starting port shows no result,
starts the BIST from that port (BIST_CONTROL instruction with a 1 shifted in, or a write of 1 to the BIST_CONTROL
register) and polls the same port until done. It then reads running, done, fail and the 30 fail bits through that
port, and once more through the other port, which must show the same values.

A monitor bound to each of the four macro types (tests/bist/bist_monitor.sv) counts the BIST writes and reads at the
macro's pins, by instance. A macro passes when its fail bit reads 0 and its pins saw exactly five writes and five
reads per word (2,560 each for 512 words, 1,280 for 256, 320 for 64), with no unknown access. The bench also fails
unless the design holds exactly the 26 macros of the fail-bit map. A Q buffer passes on its fail bit alone, because
its latches are not monitored. The verdict is the last line, BIST PASS or BIST FAIL.

.. list-table::
   :header-rows: 1

   * - target
     - design simulated
     - runs
   * - ``make bist-netlist SCAN_STAGE=final``
     - both levels' routed netlists, the kit's cell models and the SRAM macros' functional view
     - +start=tap and +start=ahb, side by side
   * - ``make bist-bad SCAN_STAGE=final``
     - the same, with two stuck read data bits in copies of the kit's behavioural SRAM cores
     - +start=tap and +start=ahb; both must fail on fail bits 9 and 23 and no other
   * - ``make bist-rtl``
     - the RTL of both levels (the design description's file list)
     - +start=tap and +start=ahb
   * - ``make bist-short``
     - the RTL, with the top's last March element one word short in a copy of its BIST controller
     - +start=tap and +start=ahb; both must fail on the access counts of fail bits 0 to 12 alone

Netlists
--------

The netlists are those that the scan and reset benches use, written from each level's routed DEF of layout r013
(commit e34923f) by tests/scan/write_netlist.tcl, which leaves out the cells without logic pins. The top's netlist
instantiates cn_slice four times, and the slice's routed netlist stands in for all four, so no slice RTL is read in
these runs (the instance paths in the log, such as dut.u_slice0.u_sign/g_bank[0].u_sram/g_512x16.u_macro, carry
the slice netlist's flattened names).

.. list-table::
   :header-rows: 1

   * - level
     - netlist simulated
     - written from
     - sha256 of the netlist
   * - ldpc_dec
     - build/scan/final/ldpc_dec.v (66,200 instances)
     - build/flow/ldpc_dec/final.def
     - e269b620d87c2cab...
   * - cn_slice
     - build/scan/final/cn_slice.v (21,974 instances)
     - build/flow/cn_slice/final.def
     - 093cf199a2969824...

The sorted instance lists (cell and name) of both netlists equal those of ``build/flow/{ldpc_dec,cn_slice}/final.v``
and of the layout netlists in the r013 sign-off outputs.
The runs were made with ``-o build/scan/final/cn_slice.v -o build/scan/final/ldpc_dec.v``, so that make took the
netlists as they stood in the build folder and did not write them again.

Results
-------

Both netlist runs passed. Each port read ``running 0 done 1 fail 0 fail bits 00000000``, and so did the other port
afterwards. The per-memory lines of the AHB run follow; those of the TAP run are identical.

::

   bit  result  fail bit  instance                                                 type                             BIST accesses at the pins
    0   pass    0         dut.u_banks/u_even0/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    1   pass    0         dut.u_banks/u_even1/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    2   pass    0         dut.u_banks/u_even2/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    3   pass    0         dut.u_banks/u_even3/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    4   pass    0         dut.u_banks/u_even4/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    5   pass    0         dut.u_banks/u_even5/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    6   pass    0         dut.u_banks/u_odd0/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    7   pass    0         dut.u_banks/u_odd1/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    8   pass    0         dut.u_banks/u_odd2/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    9   pass    0         dut.u_banks/u_odd3/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
   10   pass    0         dut.u_banks/u_odd4/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
   11   pass    0         dut.u_banks/u_odd5/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
   12   pass    0         dut.u_release/u_output/u_buffer/g_512x64.u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
   13   pass    0         dut.u_release/u_bursts/u_queue/g_64x64.u_macro           RM_IHPSG13_1P_64x64_c2_bm_bist   320 writes, 320 reads
   14   pass    0         dut.u_slice0.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   15   pass    0         dut.u_slice0.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   16   pass    0         dut.u_slice0.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
   17   pass    0         dut.u_slice0.u_qbuf                                      latch array                      not monitored
   18   pass    0         dut.u_slice1.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   19   pass    0         dut.u_slice1.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   20   pass    0         dut.u_slice1.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
   21   pass    0         dut.u_slice1.u_qbuf                                      latch array                      not monitored
   22   pass    0         dut.u_slice2.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   23   pass    0         dut.u_slice2.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   24   pass    0         dut.u_slice2.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
   25   pass    0         dut.u_slice2.u_qbuf                                      latch array                      not monitored
   26   pass    0         dut.u_slice3.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   27   pass    0         dut.u_slice3.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   28   pass    0         dut.u_slice3.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
   29   pass    0         dut.u_slice3.u_qbuf                                      latch array                      not monitored
   BIST accesses at the macro pins from 1945.3 to 42897.3 ns: 5120 clk_core cycles, 42.1 us from the start
   BIST PASS

The RTL runs gave the same lines with the RTL's instance names, and the same cycle counts.

Run time
--------

Every access of the March falls in a window of 5,120 clk_core cycles (40.96 us at 8 ns), ten accesses to each of
512 addresses, for all 26 macros at once. With the 128-cycle settle after the start, the slices' Q-buffer patterns,
the register loop and the polling, done was first read 5,509 cycles (44.5 us) after the AHB start and 5,937 cycles
(48.0 us) after the TAP start, where one BIST_STATUS scan takes about 38 tck cycles (1.9 us). The simulated time of
a run is about 50 us.

.. list-table::
   :header-rows: 1

   * - target
     - wall time
     - CPU time
     - peak memory
   * - bist-netlist (two runs side by side)
     - 8.4 s and 12.0 s
     - 22 s
     - 0.85 GB
   * - bist-bad (two runs side by side)
     - 6.4 s and 10.6 s
     - 20 s
     - 0.84 GB
   * - bist-rtl (two runs side by side)
     - 4.5 s and 7.8 s
     - 11 s and 16 s
     - 0.43 GB
   * - bist-short (two runs side by side)
     - 7.3 s
     - 15 s
     - 0.41 GB

Each simulation ran at two threads, on a 15-core machine whose load average was about 11 from other work. The two
figures are two repeats of the same target.

Failure demonstration
---------------------

``make bist-bad`` writes copies of the kit's two behavioural SRAM cores into build/bist/final/bad/ with
tests/bist/stuck_core.py, which lets read data bits be forced through tests/bist/bist_faults.sv. The kit's files are
not changed. The run sets bit 17 of the odd bank 3 stuck at 1 (a top macro, fail bit 9) and bit 5 of slice 2's
second sign macro stuck at 0 (a slice macro, fail bit 23). Both runs failed, and the target checks that the failing
memories are exactly 9 and 23:

::

   stuck fault: read data bit 17 of u_banks.u_odd3.g_512x64.u_macro stuck at 1
   stuck fault: read data bit 5 of u_slice2.u_sign.g_bank[1].u_sram.g_512x16.u_macro stuck at 0
   ahb reads running 0 done 1 fail 1 fail bits 00800200
   tap reads running 0 done 1 fail 1 fail bits 00800200
    9   FAIL    1         dut.u_banks/u_odd3/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
   23   FAIL    1         dut.u_slice2.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
   ERROR 48260000: 2 of 30 memories failed
   BIST FAIL: 1 errors

The TAP run gave the same fail bits and lines.

The access counts were seen to fail on their own in ``make bist-short``, which runs the RTL with a copy of the top's
BIST controller (build/bist/short/ldpc_bist.sv, written by sed from rtl/ldpc_bist.sv) whose last element, up r0,
stops at address 510. Every fail bit read 0 through both ports, so a fail-bit check alone would have passed, but the
13 top macros of 512 words each counted 2,559 reads, and both runs failed:

::

   ahb reads running 0 done 1 fail 0 fail bits 00000000
    0   FAIL    0         dut.u_banks.u_even0.g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2559 reads (2560 each expected, 0 unknown)
   ...
   12   FAIL    0         dut.u_release.u_output.u_buffer.g_512x64.u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2559 reads (2560 each expected, 0 unknown)
   13   pass    0         dut.u_release.u_bursts.u_queue.g_64x64.u_macro           RM_IHPSG13_1P_64x64_c2_bm_bist   320 writes, 320 reads
   ERROR 48260000: 13 of 30 memories failed
   BIST FAIL: 1 errors

BIST in the other benches
-------------------------

The top bench's registers run (+test=registers) starts the BIST from AHB and then from the TAP, and requires
BIST_FAIL to read 0 and the TAP's status to match the register. The sign-off command runs it on the RTL, and in its
gatesim check on the synthesized and the final netlist from three random starts and from all ones. At the top that
check reads the top's netlist with the slice as RTL: in the r013 outputs the top's layout netlist is flattened on
its own (module ldpc_dec only) and rtl/cn_slice*.sv are on the simulator's file list, as the sign-off command's
help on hardened blocks says ("At the top, the block is simulated as its RTL"). The slice's own gatesim check runs
the same top bench with the top as RTL and the slice's flattened netlist ahead of rtl/cn_slice.sv on the file list;
Verilator keeps the first of two definitions of a module (tried on two small files), so the four slices are
netlists there. All eight registers runs of the r013 top and slice outputs passed, with the BIST taking
about 44,397 ns from the AHB start. None of these runs has both levels' routed netlists together or prints a result
per memory, and none puts a fault into a memory.

Finding: a BIST_STATUS capture can show neither running nor done
----------------------------------------------------------------

In the TAP runs, the status read that came about 1.9 us before the one showing done read running 0 and done 0.
The TAP takes running and done through separate synchronizers and shows done through one more register, which holds
it back until the results are in the tck domain, so for one tck cycle at the end of the test neither bit is set. A
probe of the RTL run showed the capture in that cycle (running_sync 0, done_sync 1, done_seen 0). Software that
polls "while running" through the TAP would then stop and read done 0, about once in 38 polls at this scan length.
The AHB side has no such gap, because STATUS is a core snapshot in which both bits change on one edge. The bench
lets one such read through after running was seen, prints it as a note, and requires done at the next read. The
RTL is unchanged.

Not run or not checked
----------------------

* Timing: the runs are zero-delay (cell models without specify blocks, the macros' functional view). BIST-mode
  timing is sign-off's slack check, which on r013 fails setup at -0.864 ns in the functional, capture and BIST
  modes (the r011 to r017 record).
* The netlist runs start from X only. Random starts, as the sign-off command's gatesim uses, were not run.
* Only two of the 26 macros were given a fault, both with a stuck read data bit. No fault was put into the Q-buffer
  latches, so their four fail bits were never seen set, and their accesses are not counted.
* The access-count check was seen failing on the RTL only (bist-short), not on a netlist.
* A start while the BIST runs, the BIST after decoding and the core reset clearing the results are left to the
  registers run; this bench does none of these.
* The placed netlists (SCAN_STAGE=6_place_detail) were not run.
* The RTL runs read the kit macros' timing view, as the other RTL benches do, and report 3,438 $hold warnings in
  each log, all with both events at the same time step, as zero-delay RTL gives.
* bist-netlist was not among the steps of ``make signoff`` or ``make ci`` then. ``make signoff`` has run it since
  commit 7abe379; ``make ci`` does not.

Final layout r024
-----------------

``make bist-netlist SCAN_STAGE=final`` ran again on the routed netlists of layout r024 (the release's commit, see the
README), written from both levels' final DEF, the slice's netlist in all four slice positions. Both runs, started
from the TAP and from AHB, ended in BIST PASS with every fail bit 0, and the port that did not start the test read
the same results. The TAP run's table::

     0   pass    0         dut.u_banks/u_even0/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     1   pass    0         dut.u_banks/u_even1/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     2   pass    0         dut.u_banks/u_even2/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     3   pass    0         dut.u_banks/u_even3/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     4   pass    0         dut.u_banks/u_even4/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     5   pass    0         dut.u_banks/u_even5/g_512x64.u_macro                     RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     6   pass    0         dut.u_banks/u_odd0/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     7   pass    0         dut.u_banks/u_odd1/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     8   pass    0         dut.u_banks/u_odd2/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
     9   pass    0         dut.u_banks/u_odd3/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    10   pass    0         dut.u_banks/u_odd4/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    11   pass    0         dut.u_banks/u_odd5/g_512x64.u_macro                      RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    12   pass    0         dut.u_release/u_output/u_buffer/g_512x64.u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist  2560 writes, 2560 reads
    13   pass    0         dut.u_release/u_bursts/u_queue/g_64x64.u_macro           RM_IHPSG13_1P_64x64_c2_bm_bist   320 writes, 320 reads
    14   pass    0         dut.u_slice0.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    15   pass    0         dut.u_slice0.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    16   pass    0         dut.u_slice0.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
    17   pass    0         dut.u_slice0.u_qbuf                                      latch array                      not monitored
    18   pass    0         dut.u_slice1.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    19   pass    0         dut.u_slice1.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    20   pass    0         dut.u_slice1.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
    21   pass    0         dut.u_slice1.u_qbuf                                      latch array                      not monitored
    22   pass    0         dut.u_slice2.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    23   pass    0         dut.u_slice2.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    24   pass    0         dut.u_slice2.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
    25   pass    0         dut.u_slice2.u_qbuf                                      latch array                      not monitored
    26   pass    0         dut.u_slice3.u_sign/g_bank[0].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    27   pass    0         dut.u_slice3.u_sign/g_bank[1].u_sram/g_512x16.u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist  2560 writes, 2560 reads
    28   pass    0         dut.u_slice3.u_record/u_sram/g_256x32.u_macro            RM_IHPSG13_1P_256x32_c2_bm_bist  1280 writes, 1280 reads
    29   pass    0         dut.u_slice3.u_qbuf                                      latch array                      not monitored
    BIST PASS

The AHB run printed the same 30 lines. The failure demonstration (``make bist-bad``) was not run again on r024.


Final layout r026
-----------------

The clean ``make signoff`` of commit c5a5f3d ran ``make bist-netlist`` on the routed netlists of layout r026 as one
of its own checks. Both runs ended in BIST PASS with all 30 lines of the table passing and every fail bit 0 (the
summary lines ``tap reads running 0 done 1 fail 0 fail bits 00000000`` and the same for ``ahb``), with the March's
accesses at the macro pins over 5,120 clk_core cycles (42.1 us from the start). The failure demonstration was not
run again.
