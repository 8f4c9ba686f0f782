ECO 1 bench runs
================

Every run below was made on the tree of commit 5efa896 (the frame timing run drain_follow and the
ECO 1 bench patch) with Verilator 5.046. Two RTLs were simulated: the release 1.1 RTL in rtl/, and
the ECO 1 RTL, which is rtl/ with eco/eco1/rtl.patch applied. The clock gate bench is the one of
eco/eco1/tests.patch on both. The frame timing bench is tests/frame_timing/frame_timing_tb.sv as
committed, which the test patch leaves alone.

Icarus Verilog 13.0 cannot build the benches, because the bench package and the DRAM model use
unpacked structs:

::

   iverilog -g2012 -gsupported-assertions -o tdi.vvp -s tdi_clock_tb -I tests/cases <design.json files> \
     tests/gate/clock_gates.v tb/bench_pkg.sv tb/cfg_master.sv tb/dram_model.sv tb/east_checker.sv \
     tests/tdi_clock/tdi_clock_tb.sv
   tb/bench_pkg.sv:71: sorry: Unpacked structs not supported.
   tb/bench_pkg.sv:89: sorry: Unpacked structs not supported.
   tb/bench_pkg.sv:108: sorry: Unpacked structs not supported.
   tb/dram_model.sv:35: sorry: Unpacked structs not supported.
   tb/dram_model.sv:43: sorry: Unpacked structs not supported.
   tb/dram_model.sv:340: syntax error
   tb/dram_model.sv:340: error: Errors in foreach loop variables list.

The benches were therefore built with Verilator and the options of the sign-off bench check, and the
same runs were repeated through the sign-off tool itself (section Sign-off runs).

Commands
--------

The ECO 1 copy:

::

   rm -rf build/eco1_src && mkdir -p build/eco1_src && cp -r rtl tests tb build/eco1_src/
   patch -p1 -d build/eco1_src < eco/eco1/rtl.patch
   patch -p1 -d build/eco1_src < eco/eco1/tests.patch

Each bench is built for a ROOT (. for 1.1, build/eco1_src for ECO 1), a TOP and a BENCH
(tdi_clock_tb with build/eco1_src/tests/tdi_clock/tdi_clock_tb.sv, or frame_timing_tb with
tests/frame_timing/frame_timing_tb.sv). models.sv holds the kit's Verilog models of
RM_IHPSG13_1P_2048x64_c2_bm_bist and RM_IHPSG13_2P_512x32_c2_bm_bist with their behavioural cores,
and the clock gate cells of tests/gate/clock_gates.v.

::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
     --x-assign unique --top-module TOP -o bench --Mdir OUT/obj -j 3 -IROOT/tests/cases -IROOT/rtl \
     ROOT/<design.json files> models.sv ROOT/tb/bench_pkg.sv ROOT/tb/cfg_master.sv \
     ROOT/tb/dram_model.sv ROOT/tb/east_checker.sv BENCH
   OUT/obj/bench +verilator+seed+1 +test=NAME +period_ns=11.764

Summary
-------

===============  ==================  =====  =========  ====  =====  ===========  =====  =======
bench            run                 cells  1.1 drops  1.1   1.1 s  ECO 1 drops  ECO 1  ECO 1 s
===============  ==================  =====  =========  ====  =====  ===========  =====  =======
tdi_clock_tb     enable_cycles       -      -          pass  0.706  -            pass   0.700
tdi_clock_tb     disable_drain       -      -          pass  0.344  -            pass   0.351
tdi_clock_tb     resets_idle         -      -          pass  0.604  -            pass   0.533
tdi_clock_tb     scan_idle           -      -          pass  0.280  -            pass   0.278
tdi_clock_tb     bypass_idle         -      -          pass  0.527  -            pass   0.504
tdi_clock_tb     reset_enable        5      0          fail  0.191  5            pass   0.195
tdi_clock_tb     handshake_marker    15     11         fail  0.284  15           pass   0.273
tdi_clock_tb     core_reset_traffic  7      2          fail  0.367  7            pass   0.364
tdi_clock_tb     mem_reset_traffic   13     2          fail  0.321  13           pass   0.349
frame_timing_tb  first_beat          -      -          pass  1.200  -            pass   1.402
frame_timing_tb  clear_at_start      -      -          pass  0.107  -            pass   0.117
frame_timing_tb  drain_follow        -      -          pass  1.178  -            pass   1.185
===============  ==================  =====  =========  ====  =====  ===========  =====  =======

The cells column is the number of cells from the enable (in mem_reset_traffic from the first cell
after the clk_mem reset) to the first stored marker, which every counting run expects as the rise of
TDI_SYNC_DROPS. The drops
columns give the rise that each RTL showed. The four counting runs fail on 1.1, because 1.1 counts
only unmarked cells that arrive after the start handshake. The other runs pass on both RTLs, and
none of their checks depends on the old count. The times are Verilator's CPU seconds for the run.

In drain_follow each trial holds grp_ready low for the cycles shown, and the lead is the number of
edges between the short frame's last cell and the long frame's last beat. Both RTLs print the same
edges:

==========  ====  ===================================
hold        lead  first beat valid after the last beat
==========  ====  ===================================
400         -4    11
405         1     6
406         2     5
407         3     4
408         4     3
409         5     2
410         6     1
411         7     1
412         8     1
413         9     1
==========  ====  ===================================

The short order-8 frame alone has its first beat at the seventh edge after its last cell, so every
trial gives the later of the edge after the last beat and the seventh edge after the last cell.

Clock gate bench on the 1.1 RTL
-------------------------------

Built with ROOT=. and the patched bench.

::

   test=enable_cycles: BENCH PASS, 0.706 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 249790.9 ns: clear after the frames: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 487026.3 ns: time deinterleaver synchronised on arrival 5072 (restart at arrival 5062)
      NOTE at 624810.3 ns: time deinterleaver synchronised on arrival 8000 (restart at arrival 7979)
      NOTE at 627442.3 ns: time deinterleaver synchronised on arrival 8056 (restart at arrival 8035)
      NOTE at 630082.3 ns: time deinterleaver synchronised on arrival 8112 (restart at arrival 8093)
      NOTE at 632338.3 ns: time deinterleaver synchronised on arrival 8160 (restart at arrival 8149)
      NOTE at 634602.3 ns: time deinterleaver synchronised on arrival 8208 (restart at arrival 8197)
      NOTE at 636858.3 ns: time deinterleaver synchronised on arrival 8256 (restart at arrival 8246)
      NOTE at 639498.3 ns: time deinterleaver synchronised on arrival 8312 (restart at arrival 8295)
      NOTE at 641746.3 ns: time deinterleaver synchronised on arrival 8360 (restart at arrival 8353)
      NOTE at 644386.3 ns: time deinterleaver synchronised on arrival 8416 (restart at arrival 8401)
      NOTE at 647018.3 ns: time deinterleaver synchronised on arrival 8472 (restart at arrival 8459)
      NOTE at 649658.3 ns: time deinterleaver synchronised on arrival 8528 (restart at arrival 8520)
      NOTE at 652666.3 ns: time deinterleaver synchronised on arrival 8592 (restart at arrival 8581)
      NOTE at 656058.3 ns: time deinterleaver synchronised on arrival 8664 (restart at arrival 8653)
      NOTE at 659818.3 ns: time deinterleaver synchronised on arrival 8744 (restart at arrival 8737)
      NOTE at 768653.9 ns: clear after the short gaps: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 4, beats 1620, write bursts 1323, beats with axi_wstrb low 153, errors 0
      BENCH PASS

   test=disable_drain: BENCH PASS, 0.344 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 112940.3 ns: clear answered with 8 write beats and 4 read beats outstanding
      NOTE at 117634.1 ns: clear inside a write burst: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 142730.3 ns: time deinterleaver synchronised on arrival 2848 (restart at arrival 2836)
      NOTE at 149385.2 ns: clear with a write address held: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 150834.3 ns: time deinterleaver synchronised on arrival 3020 (restart at arrival 3010)
      NOTE at 159937.5 ns: clear with a read address held: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 161378.3 ns: time deinterleaver synchronised on arrival 3244 (restart at arrival 3235)
      NOTE at 191453.2 ns: clear after a clk_core reset inside a write burst: last request or data beat shown 4 clk_mem edges after the clear
      NOTE at 200338.3 ns: time deinterleaver synchronised on arrival 4072 (restart at arrival 4064)
      NOTE at 344926.4 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 668, beats with axi_wstrb low 45, errors 0
      BENCH PASS

   test=resets_idle: BENCH PASS, 0.604 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 115834.2 ns: clear before the resets: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 138170.3 ns: time deinterleaver synchronised on arrival 2228 (restart at arrival 2218)
      NOTE at 275812.9 ns: clear after the clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 289682.3 ns: time deinterleaver synchronised on arrival 5100 (restart at arrival 5093)
      NOTE at 395652.7 ns: clear after the clk_mem reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 396778.3 ns: time deinterleaver synchronised on arrival 7376 (restart at arrival 7366)
      NOTE at 402381.7 ns: clear after an enable at the end of a clk_mem reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 417194.3 ns: time deinterleaver synchronised on arrival 7448 (restart at arrival 7434)
      NOTE at 557054.8 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 4, beats 1620, write bursts 368, beats with axi_wstrb low 13, errors 0
      BENCH PASS

   test=scan_idle: BENCH PASS, 0.280 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 147620.6 ns: clear before scan_mode: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 190818.3 ns: time deinterleaver synchronised on arrival 2900 (restart at arrival 2892)
      NOTE at 296729.3 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 628, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=bypass_idle: BENCH PASS, 0.527 s of CPU time

      NOTE at 185554.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 323163.0 ns: clear before the bypassed frames: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 15, beats 6075, write bursts 356, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=reset_enable: BENCH FAIL, 0.191 s of CPU time

      NOTE at 9890.3 ns: time deinterleaver synchronised on arrival 25 (restart at arrival 10)
      NOTE at 13805.1 ns: clear before the timed enables: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 14738.3 ns: time deinterleaver synchronised on arrival 128 (restart at arrival 121)
      NOTE at 18640.1 ns: clear after an enable from the stopped state: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 23162.3 ns: time deinterleaver synchronised on arrival 307 (restart at arrival 300)
      NOTE at 27051.3 ns: clear after an enable at the end of a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 33986.3 ns: time deinterleaver synchronised on arrival 537 (restart at arrival 530)
      NOTE at 37874.2 ns: clear after an enable at the end of a clk_mem and a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 38030.3 ns: cells from the enable to the first stored marker: 4 from the stopped state, 4 after a clk_core reset, 4 after a clk_mem and a clk_core reset
      NOTE at 38834.3 ns: time deinterleaver synchronised on arrival 640 (restart at arrival 633)
      NOTE at 42709.2 ns: clear after an enable from the stopped state: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 47258.3 ns: time deinterleaver synchronised on arrival 819 (restart at arrival 812)
      NOTE at 51167.5 ns: clear after an enable at the end of a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 58146.3 ns: time deinterleaver synchronised on arrival 1050 (restart at arrival 1043)
      NOTE at 62049.2 ns: clear after an enable at the end of a clk_mem and a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 62198.3 ns: cells from the enable to the first stored marker: 4 from the stopped state, 4 after a clk_core reset, 4 after a clk_mem and a clk_core reset
      NOTE at 71162.3 ns: time deinterleaver synchronised on arrival 1324 (restart at arrival 1319)
      NOTE at 71460.4 ns: TDI_SYNC_DROPS rose by 0 after the enable, with 5 cells from arrival 1319 to the first stored marker at arrival 1324
      ERROR at 71460.4 ns, core edge 6074: TDI_SYNC_DROPS rose from 0 to 0 after the enable, but 5 cells came from arrival 1319 to the first stored marker
      NOTE at 209087.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 1, beats 405, write bursts 358, beats with axi_wstrb low 0, errors 1
      BENCH FAIL

   test=handshake_marker: BENCH FAIL, 0.284 s of CPU time

      NOTE at 10330.3 ns: time deinterleaver synchronised on arrival 32 (restart at arrival 17)
      NOTE at 10475.8 ns: marked cells at arrival 17, the first after the enable, and at arrival 32
      NOTE at 10617.0 ns: TDI_SYNC_DROPS rose by 11 after the enable, with 15 cells from arrival 17 to the first stored marker at arrival 32
      ERROR at 10617.0 ns, core edge 902: TDI_SYNC_DROPS rose from 0 to 11 after the enable, but 15 cells came from arrival 17 to the first stored marker
      NOTE at 271942.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 686, beats with axi_wstrb low 16, errors 1
      BENCH FAIL

   test=core_reset_traffic: BENCH FAIL, 0.367 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 126446.4 ns: rst_core_n asserted at arrival 2512
      NOTE at 137127.1 ns: clear after the clk_core reset: last request or data beat shown 6 clk_mem edges after the clear
      NOTE at 145826.3 ns: time deinterleaver synchronised on arrival 2644 (restart at arrival 2637)
      NOTE at 146114.8 ns: TDI_SYNC_DROPS rose by 2 after the clk_core reset and the enable, with 7 cells from arrival 2637 to the first stored marker at arrival 2644
      ERROR at 146114.8 ns, core edge 12420: TDI_SYNC_DROPS rose from 0 to 2 after the clk_core reset and the enable, but 7 cells came from arrival 2637 to the first stored marker
      NOTE at 389417.8 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 948, beats with axi_wstrb low 0, errors 1
      BENCH FAIL

   test=mem_reset_traffic: BENCH FAIL, 0.321 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 126685.6 ns: rst_mem_n asserted at arrival 2515
      NOTE at 127850.3 ns: time deinterleaver synchronised on arrival 2528 (restart at arrival 2515)
      NOTE at 128139.4 ns: TDI_SYNC_DROPS rose by 2 after the clk_mem reset, with 13 cells from arrival 2515 to the first stored marker at arrival 2528
      ERROR at 128139.4 ns, core edge 10892: TDI_SYNC_DROPS rose from 3 to 5 after the clk_mem reset, but 13 cells came from arrival 2515 to the first stored marker
      NOTE at 345267.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 568, beats with axi_wstrb low 0, errors 1
      BENCH FAIL

Clock gate bench on the ECO 1 RTL
---------------------------------

Built with ROOT=build/eco1_src and the patched bench.

::

   test=enable_cycles: BENCH PASS, 0.700 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 249790.9 ns: clear after the frames: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 487026.3 ns: time deinterleaver synchronised on arrival 5072 (restart at arrival 5062)
      NOTE at 624810.3 ns: time deinterleaver synchronised on arrival 8000 (restart at arrival 7979)
      NOTE at 627442.3 ns: time deinterleaver synchronised on arrival 8056 (restart at arrival 8035)
      NOTE at 630082.3 ns: time deinterleaver synchronised on arrival 8112 (restart at arrival 8093)
      NOTE at 632338.3 ns: time deinterleaver synchronised on arrival 8160 (restart at arrival 8149)
      NOTE at 634602.3 ns: time deinterleaver synchronised on arrival 8208 (restart at arrival 8197)
      NOTE at 636858.3 ns: time deinterleaver synchronised on arrival 8256 (restart at arrival 8246)
      NOTE at 639498.3 ns: time deinterleaver synchronised on arrival 8312 (restart at arrival 8295)
      NOTE at 641746.3 ns: time deinterleaver synchronised on arrival 8360 (restart at arrival 8353)
      NOTE at 644386.3 ns: time deinterleaver synchronised on arrival 8416 (restart at arrival 8401)
      NOTE at 647018.3 ns: time deinterleaver synchronised on arrival 8472 (restart at arrival 8459)
      NOTE at 649658.3 ns: time deinterleaver synchronised on arrival 8528 (restart at arrival 8520)
      NOTE at 652666.3 ns: time deinterleaver synchronised on arrival 8592 (restart at arrival 8581)
      NOTE at 656058.3 ns: time deinterleaver synchronised on arrival 8664 (restart at arrival 8653)
      NOTE at 659818.3 ns: time deinterleaver synchronised on arrival 8744 (restart at arrival 8737)
      NOTE at 768653.9 ns: clear after the short gaps: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 4, beats 1620, write bursts 1323, beats with axi_wstrb low 153, errors 0
      BENCH PASS

   test=disable_drain: BENCH PASS, 0.351 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 112940.3 ns: clear answered with 8 write beats and 4 read beats outstanding
      NOTE at 117634.1 ns: clear inside a write burst: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 142730.3 ns: time deinterleaver synchronised on arrival 2848 (restart at arrival 2836)
      NOTE at 149385.2 ns: clear with a write address held: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 150834.3 ns: time deinterleaver synchronised on arrival 3020 (restart at arrival 3010)
      NOTE at 159937.5 ns: clear with a read address held: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 161378.3 ns: time deinterleaver synchronised on arrival 3244 (restart at arrival 3235)
      NOTE at 191453.2 ns: clear after a clk_core reset inside a write burst: last request or data beat shown 4 clk_mem edges after the clear
      NOTE at 200338.3 ns: time deinterleaver synchronised on arrival 4072 (restart at arrival 4064)
      NOTE at 344926.4 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 668, beats with axi_wstrb low 45, errors 0
      BENCH PASS

   test=resets_idle: BENCH PASS, 0.533 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 115834.2 ns: clear before the resets: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 138170.3 ns: time deinterleaver synchronised on arrival 2228 (restart at arrival 2218)
      NOTE at 275812.9 ns: clear after the clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 289682.3 ns: time deinterleaver synchronised on arrival 5100 (restart at arrival 5093)
      NOTE at 395652.7 ns: clear after the clk_mem reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 396778.3 ns: time deinterleaver synchronised on arrival 7376 (restart at arrival 7366)
      NOTE at 402381.7 ns: clear after an enable at the end of a clk_mem reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 417194.3 ns: time deinterleaver synchronised on arrival 7448 (restart at arrival 7434)
      NOTE at 557054.8 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 4, beats 1620, write bursts 368, beats with axi_wstrb low 13, errors 0
      BENCH PASS

   test=scan_idle: BENCH PASS, 0.278 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 147620.6 ns: clear before scan_mode: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 190818.3 ns: time deinterleaver synchronised on arrival 2900 (restart at arrival 2892)
      NOTE at 296729.3 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 628, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=bypass_idle: BENCH PASS, 0.504 s of CPU time

      NOTE at 185554.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 323163.0 ns: clear before the bypassed frames: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 15, beats 6075, write bursts 356, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=reset_enable: BENCH PASS, 0.195 s of CPU time

      NOTE at 9890.3 ns: time deinterleaver synchronised on arrival 25 (restart at arrival 10)
      NOTE at 13805.1 ns: clear before the timed enables: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 14738.3 ns: time deinterleaver synchronised on arrival 128 (restart at arrival 121)
      NOTE at 18640.1 ns: clear after an enable from the stopped state: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 23162.3 ns: time deinterleaver synchronised on arrival 307 (restart at arrival 300)
      NOTE at 27051.3 ns: clear after an enable at the end of a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 33986.3 ns: time deinterleaver synchronised on arrival 537 (restart at arrival 530)
      NOTE at 37874.2 ns: clear after an enable at the end of a clk_mem and a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 38030.3 ns: cells from the enable to the first stored marker: 4 from the stopped state, 4 after a clk_core reset, 4 after a clk_mem and a clk_core reset
      NOTE at 38834.3 ns: time deinterleaver synchronised on arrival 640 (restart at arrival 633)
      NOTE at 42709.2 ns: clear after an enable from the stopped state: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 47258.3 ns: time deinterleaver synchronised on arrival 819 (restart at arrival 812)
      NOTE at 51167.5 ns: clear after an enable at the end of a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 58146.3 ns: time deinterleaver synchronised on arrival 1050 (restart at arrival 1043)
      NOTE at 62049.2 ns: clear after an enable at the end of a clk_mem and a clk_core reset: last request or data beat shown 0 clk_mem edges after the clear
      NOTE at 62198.3 ns: cells from the enable to the first stored marker: 4 from the stopped state, 4 after a clk_core reset, 4 after a clk_mem and a clk_core reset
      NOTE at 71162.3 ns: time deinterleaver synchronised on arrival 1324 (restart at arrival 1319)
      NOTE at 71460.4 ns: TDI_SYNC_DROPS rose by 5 after the enable, with 5 cells from arrival 1319 to the first stored marker at arrival 1324
      NOTE at 209087.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 1, beats 405, write bursts 358, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=handshake_marker: BENCH PASS, 0.273 s of CPU time

      NOTE at 10330.3 ns: time deinterleaver synchronised on arrival 32 (restart at arrival 17)
      NOTE at 10475.8 ns: marked cells at arrival 17, the first after the enable, and at arrival 32
      NOTE at 10617.0 ns: TDI_SYNC_DROPS rose by 15 after the enable, with 15 cells from arrival 17 to the first stored marker at arrival 32
      NOTE at 271942.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 686, beats with axi_wstrb low 16, errors 0
      BENCH PASS

   test=core_reset_traffic: BENCH PASS, 0.364 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 126446.4 ns: rst_core_n asserted at arrival 2512
      NOTE at 137127.1 ns: clear after the clk_core reset: last request or data beat shown 6 clk_mem edges after the clear
      NOTE at 145826.3 ns: time deinterleaver synchronised on arrival 2644 (restart at arrival 2637)
      NOTE at 146114.8 ns: TDI_SYNC_DROPS rose by 7 after the clk_core reset and the enable, with 7 cells from arrival 2637 to the first stored marker at arrival 2644
      NOTE at 389417.8 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 948, beats with axi_wstrb low 0, errors 0
      BENCH PASS

   test=mem_reset_traffic: BENCH PASS, 0.349 s of CPU time

      NOTE at 10034.3 ns: time deinterleaver synchronised on arrival 28 (restart at arrival 10)
      NOTE at 126685.6 ns: rst_mem_n asserted at arrival 2515
      NOTE at 127850.3 ns: time deinterleaver synchronised on arrival 2528 (restart at arrival 2515)
      NOTE at 128139.4 ns: TDI_SYNC_DROPS rose by 13 after the clk_mem reset, with 13 cells from arrival 2515 to the first stored marker at arrival 2528
      NOTE at 345267.5 ns: clear at the end: last request or data beat shown 0 clk_mem edges after the clear
      frames delivered 2, beats 810, write bursts 568, beats with axi_wstrb low 0, errors 0
      BENCH PASS

Frame timing bench on the 1.1 RTL
---------------------------------

Built with ROOT=. and tests/frame_timing/frame_timing_tb.sv.

::

   test=first_beat: BENCH PASS, 1.200 s of CPU time

      NOTE at 402746.4 ns: frame 0 (format direct_long_order2): first beat at edge 6
      NOTE at 505069.7 ns: frame 1 (format direct_short_order2): first beat at edge 7
      NOTE at 624227.2 ns: frame 2 (format column_long_order8): first beat at edge 7
      NOTE at 726538.8 ns: frame 3 (format column_short_order2): first beat at edge 7
      NOTE at 797522.7 ns: frame 4 (format column_short_order3): first beat at edge 7
      NOTE at 853048.8 ns: frame 5 (format column_short_order4): first beat at edge 7
      NOTE at 899469.6 ns: frame 6 (format column_short_order5): first beat at edge 7
      NOTE at 939961.2 ns: frame 7 (format column_short_order6): first beat at edge 7
      NOTE at 976347.3 ns: frame 8 (format apsk128_short_padded): first beat at edge 7
      NOTE at 1009733.5 ns: frame 9 (format column_short_order8): first beat at edge 7
      NOTE at 1043119.8 ns: frame 10 (format twist_short_order8): first beat at edge 7
      NOTE at 1098634.1 ns: frame 11 (format twist_short_order4): first beat at edge 7
      NOTE at 1132032.1 ns: frame 12 (format split_word_short_order8): first beat at edge 7
      NOTE at 1234343.6 ns: frame 13 (format two_part_short_order2): first beat at edge 7
      NOTE at 1289869.7 ns: frame 14 (format two_part_short_order4): first beat at edge 7
      NOTE at 1330361.4 ns: frame 15 (format two_part_short_order6): first beat at edge 7
      NOTE at 1363759.3 ns: frame 16 (format two_part_short_order8): first beat at edge 7
      frames delivered 17, beats 9315, errors 0
      BENCH PASS

   test=clear_at_start: BENCH PASS, 0.107 s of CPU time

      NOTE at 71789.8 ns: 6 clears refused with the frame kept, 18 answered OKAY with the frame dropped
      frames delivered 2, beats 810, errors 0
      BENCH PASS

   test=drain_follow: BENCH PASS, 1.178 s of CPU time

      NOTE at 37909.5 ns: frame 0 (format column_short_order8) alone: first beat at edge 7 after its last cell
      NOTE at 162349.1 ns: grp_ready low for 400 cycles: frame 2 complete -4 edges before the last beat of frame 1, first beat valid 11 edges after it
      NOTE at 286788.7 ns: grp_ready low for 405 cycles: frame 4 complete 1 edges before the last beat of frame 3, first beat valid 6 edges after it
      NOTE at 411228.3 ns: grp_ready low for 406 cycles: frame 6 complete 2 edges before the last beat of frame 5, first beat valid 5 edges after it
      NOTE at 535667.9 ns: grp_ready low for 407 cycles: frame 8 complete 3 edges before the last beat of frame 7, first beat valid 4 edges after it
      NOTE at 660107.4 ns: grp_ready low for 408 cycles: frame 10 complete 4 edges before the last beat of frame 9, first beat valid 3 edges after it
      NOTE at 784547.0 ns: grp_ready low for 409 cycles: frame 12 complete 5 edges before the last beat of frame 11, first beat valid 2 edges after it
      NOTE at 908986.6 ns: grp_ready low for 410 cycles: frame 14 complete 6 edges before the last beat of frame 13, first beat valid 1 edges after it
      NOTE at 1033438.0 ns: grp_ready low for 411 cycles: frame 16 complete 7 edges before the last beat of frame 15, first beat valid 1 edges after it
      NOTE at 1157901.1 ns: grp_ready low for 412 cycles: frame 18 complete 8 edges before the last beat of frame 17, first beat valid 1 edges after it
      NOTE at 1282376.0 ns: grp_ready low for 413 cycles: frame 20 complete 9 edges before the last beat of frame 19, first beat valid 1 edges after it
      frames delivered 21, beats 20655, errors 0
      BENCH PASS

Frame timing bench on the ECO 1 RTL
-----------------------------------

Built with ROOT=build/eco1_src and tests/frame_timing/frame_timing_tb.sv.

::

   test=first_beat: BENCH PASS, 1.402 s of CPU time

      NOTE at 402746.4 ns: frame 0 (format direct_long_order2): first beat at edge 6
      NOTE at 505069.7 ns: frame 1 (format direct_short_order2): first beat at edge 7
      NOTE at 624227.2 ns: frame 2 (format column_long_order8): first beat at edge 7
      NOTE at 726538.8 ns: frame 3 (format column_short_order2): first beat at edge 7
      NOTE at 797522.7 ns: frame 4 (format column_short_order3): first beat at edge 7
      NOTE at 853048.8 ns: frame 5 (format column_short_order4): first beat at edge 7
      NOTE at 899469.6 ns: frame 6 (format column_short_order5): first beat at edge 7
      NOTE at 939961.2 ns: frame 7 (format column_short_order6): first beat at edge 7
      NOTE at 976347.3 ns: frame 8 (format apsk128_short_padded): first beat at edge 7
      NOTE at 1009733.5 ns: frame 9 (format column_short_order8): first beat at edge 7
      NOTE at 1043119.8 ns: frame 10 (format twist_short_order8): first beat at edge 7
      NOTE at 1098634.1 ns: frame 11 (format twist_short_order4): first beat at edge 7
      NOTE at 1132032.1 ns: frame 12 (format split_word_short_order8): first beat at edge 7
      NOTE at 1234343.6 ns: frame 13 (format two_part_short_order2): first beat at edge 7
      NOTE at 1289869.7 ns: frame 14 (format two_part_short_order4): first beat at edge 7
      NOTE at 1330361.4 ns: frame 15 (format two_part_short_order6): first beat at edge 7
      NOTE at 1363759.3 ns: frame 16 (format two_part_short_order8): first beat at edge 7
      frames delivered 17, beats 9315, errors 0
      BENCH PASS

   test=clear_at_start: BENCH PASS, 0.117 s of CPU time

      NOTE at 71789.8 ns: 6 clears refused with the frame kept, 18 answered OKAY with the frame dropped
      frames delivered 2, beats 810, errors 0
      BENCH PASS

   test=drain_follow: BENCH PASS, 1.185 s of CPU time

      NOTE at 37909.5 ns: frame 0 (format column_short_order8) alone: first beat at edge 7 after its last cell
      NOTE at 162349.1 ns: grp_ready low for 400 cycles: frame 2 complete -4 edges before the last beat of frame 1, first beat valid 11 edges after it
      NOTE at 286788.7 ns: grp_ready low for 405 cycles: frame 4 complete 1 edges before the last beat of frame 3, first beat valid 6 edges after it
      NOTE at 411228.3 ns: grp_ready low for 406 cycles: frame 6 complete 2 edges before the last beat of frame 5, first beat valid 5 edges after it
      NOTE at 535667.9 ns: grp_ready low for 407 cycles: frame 8 complete 3 edges before the last beat of frame 7, first beat valid 4 edges after it
      NOTE at 660107.4 ns: grp_ready low for 408 cycles: frame 10 complete 4 edges before the last beat of frame 9, first beat valid 3 edges after it
      NOTE at 784547.0 ns: grp_ready low for 409 cycles: frame 12 complete 5 edges before the last beat of frame 11, first beat valid 2 edges after it
      NOTE at 908986.6 ns: grp_ready low for 410 cycles: frame 14 complete 6 edges before the last beat of frame 13, first beat valid 1 edges after it
      NOTE at 1033438.0 ns: grp_ready low for 411 cycles: frame 16 complete 7 edges before the last beat of frame 15, first beat valid 1 edges after it
      NOTE at 1157901.1 ns: grp_ready low for 412 cycles: frame 18 complete 8 edges before the last beat of frame 17, first beat valid 1 edges after it
      NOTE at 1282376.0 ns: grp_ready low for 413 cycles: frame 20 complete 9 edges before the last beat of frame 19, first beat valid 1 edges after it
      frames delivered 21, beats 20655, errors 0
      BENCH PASS

Sign-off runs
-------------

The locked bench and the extra benches were also run through the sign-off tool on two copies of the
tree of the same commit, made with ``git archive HEAD``. The ECO 1 copy has both patches applied, the
1.1 copy only the test patch. In both, the clock gate [[extra_bench]] of signoff/dint.toml lists the
three new runs as well. The coverage check builds and runs every extra bench.

ECO 1 copy, ``signoff run signoff/dint.toml --only bench,coverage -j 3`` (1 min 37 s):

::

   PASS  coverage     3 of 3 items passed, 94 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   PASS  bench        17 of 17 items passed, 96 s
   figures: bench_west_accept_pct=100 bench_frame_latency_cycles=7

The locked bench (tb/dint_tb.sv, the twelve runs of design.json) passes every run on the ECO 1 RTL,
with rtl_simulation_s at 11.82. In the coverage runs the nine clock gate runs print the same
TDI_SYNC_DROPS lines as above, all with BENCH PASS, and the three frame timing runs pass.

1.1 copy, ``signoff run signoff/dint.toml --only coverage -j 3`` (1 min 17 s):

::

   ERROR coverage     1 of 2 items passed, 76 s
           error run: run test=reset_enable of tdi_clock_tb does not pass: BENCH FAIL, after: ERROR at 71460.4 ns, core edge 6074: TDI_SYNC_DROPS rose from 0 to 0 after the enable, but 5 cells came from arrival 1319 to the first stored marker; see build/signoff/dint/coverage/line1/test=reset_enable.log

Its logs show BENCH FAIL for reset_enable, handshake_marker, core_reset_traffic and
mem_reset_traffic with the same ERROR lines as above, and BENCH PASS for the other eight runs.

Not run
-------

The gate-level runs and mutants were not run with the new runs. The frame timing rule was checked
only for a short order-8 frame behind a long order-8 frame, whose own latency is seven edges. No
format with a latency of six edges was tried behind a drain.
