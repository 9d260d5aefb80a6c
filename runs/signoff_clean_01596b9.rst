make signoff from a fresh clone of 01596b9 (release 1.2)
========================================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of commit 01596b9, placed beside the
project's own checkout so that the sign-off compared the lock, with `build/` on an empty folder, started
at 08:42 on 2026-12-24 and ended at 12:04 with exit status 0. It synthesized both levels (the top's
netlist is release 1.1's, sha256 b32e38f8), built the tile (r14) and the top (t34), ran the sign-off
command on each, the bench, the own checks, scan shift and capture, the reset check, the hand-off views
and the corner check, then the ECO revision (e11): its cell count, frozen table, equivalence, sign-off,
bench, scan shift and capture, hand-off views and corner check. No step failed and the pending list was
empty. The figures are those of r14, t34 and e11 in the project's checkout.

The sign-off lines of the three configurations, from the run's log::

   PASS routing layers
   PASS lowest routing layer
   PASS masters
   PASS utilization
   PASS die
   PASS aspect
   PASS keep-outs
   PASS macro overlap
   PASS pin sides
   PASS clock pin
   PASS clock at middle
   PASS pin spacing
   PASS macro count
   PASS west record macro
   PASS east record macro
   PASS list macro
   PASS M6 band
   PASS M6 band blockage
   PASS M6 band tracks
   PASS flops scanned
   PASS synchronizers unscanned
   PASS chain count
   PASS chains traced
   PASS chains complete
   PASS scan_en tree
   PASS clock gate test enables
   PASS chain balance clk
   PASS routing layers
   PASS lowest routing layer
   PASS abstract
   PASS abstract M6 tracks
   PASS abstract M6 band
   PASS abstract obstructions
   PASS abstract supply pins
   PASS routing layers
   PASS lowest routing layer
   PASS masters
   PASS utilization
   PASS die
   PASS keep-outs
   PASS macro overlap
   PASS pin sides
   PASS clock pin
   PASS clock at middle
   PASS macro count
   PASS tile orientation
   PASS south channel
   PASS north channel
   PASS banks in spine
   PASS bank pairs face
   PASS bank pins off M5 tracks
   PASS flops scanned
   PASS synchronizers unscanned
   PASS chain count
   PASS chains traced
   PASS chains complete
   PASS scan_en tree
   PASS clock gate test enables
   PASS spare flop clocks
   PASS chain balance clk
   PASS chain balance apb_pclk
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  lvs          7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 583 s
   PASS  electrical   19 of 19 items passed, 584 s
   PASS  slack        54 of 54 items passed, 587 s
   PASS  corners      14 of 14 items passed, 587 s
   PASS  routing      5 of 5 items passed, 906 s
   PASS  macros       11 of 11 items passed, 906 s
   PASS  power        3 of 3 items passed, 1046 s
   PASS  bench        15 of 15 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1208 s
   PASS  constrained  26 of 26 items passed, 1208 s
   PASS  clocks       15 of 15 items passed, 1208 s
   PASS  sdc          29 of 29 items passed, 1209 s
   PASS  coverage     3 of 3 items passed, 1267 s
   PASS  rtl          7 of 7 items passed, 1367 s
   PASS  gatesim      24 of 24 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1610 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  rtl          6 of 6 items passed, 293 s
   PASS  crossings    8 of 8 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 387 s
   PASS  slack        54 of 54 items passed, 391 s
   PASS  corners      14 of 14 items passed, 394 s
   PASS  macros       11 of 11 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 734 s
   PASS  routing      5 of 5 items passed, 767 s
   PASS  bench        16 of 16 items passed, 823 s
   PASS  clocks       24 of 24 items passed, 839 s
   PASS  constrained  26 of 26 items passed, 839 s
   PASS  exceptions   3 of 3 items passed, 839 s
   PASS  sdc          30 of 30 items passed, 840 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 2699 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan_in max: scan_in[29] to u_tile_3/scan_in[5], slack 4180.0 ps
   PASS scan_in min: scan_in[17] to u_tile_2/scan_in[1], slack 107.6 ps
   PASS scan_out max: u_tile_0/scan_out[3] to scan_out[3], slack 4430.1 ps
   PASS scan_out min: u_tile_1/scan_out[5] to scan_out[13], slack 164.3 ps
   PASS scan_in max: scan_in[29] to u_tile_3/scan_in[5], slack 4581.0 ps
   PASS scan_in min: scan_in[20] to u_tile_2/scan_in[4], slack 38.4 ps
   PASS scan_out max: u_tile_0/scan_out[3] to scan_out[3], slack 4672.3 ps
   PASS scan_out min: u_tile_1/scan_out[6] to scan_out[14], slack 75.2 ps
   PASS scan_in max: scan_in[29] to u_tile_3/scan_in[5], slack 4178.6 ps
   PASS scan_in min: scan_in[17] to u_tile_2/scan_in[1], slack 107.7 ps
   PASS scan_out max: u_tile_0/scan_out[3] to scan_out[3], slack 4431.5 ps
   PASS scan_out min: u_tile_1/scan_out[5] to scan_out[13], slack 164.1 ps
   PASS scan_en max: scan_en to u_tile_3/scan_en, slack 4074.5 ps
   PASS scan_en min: scan_en to u_tile_0/scan_en, slack 274.7 ps
   PASS scan_in max: scan_in[29] to u_tile_3/scan_in[5], slack 4580.1 ps
   PASS scan_in min: scan_in[20] to u_tile_2/scan_in[4], slack 38.1 ps
   PASS scan_out max: u_tile_0/scan_out[3] to scan_out[3], slack 4673.1 ps
   PASS scan_out min: u_tile_1/scan_out[6] to scan_out[14], slack 75.5 ps
   PASS scan_en max: scan_en to u_tile_3/scan_en, slack 4478.0 ps
   PASS scan_en min: scan_en to u_tile_0/scan_en, slack 142.6 ps
   PASS 60268 supply vias of 7 definitions
   PASS 54504 supply vias of 14 definitions
   PASS eco cell count: 274 cells added, removed, resized or moved (at most 300)
   FAIL eco frozen: tests/cases/eco_frozen_bad_listing.txt:2: unread line: moved
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  frozen       10 of 10 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 167 s
   PASS  crossings    8 of 8 items passed, 218 s
   PASS  routing      5 of 5 items passed, 528 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 545 s
   PASS  electrical   19 of 19 items passed, 546 s
   PASS  slack        54 of 54 items passed, 547 s
   PASS  corners      14 of 14 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 603 s
   PASS  bench        16 of 16 items passed, 644 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  equiv        6 of 6 items passed, 731 s
   PASS  power        4 of 4 items passed, 886 s
   PASS  clocks       24 of 24 items passed, 925 s
   PASS  constrained  26 of 26 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 925 s
   PASS  sdc          30 of 30 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 2549 s
   PASS  drc          3 of 3 items passed, 3140 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks and the ECO's checks, from the same log::

   slvt_share                       16.6 %  at most 35     PASS
   utilization_dpd_tile             60.1 %  60 to 70       PASS
   utilization_gannet_dpd           26.1 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS
   func_ss.rpt                        17.04          0.00         19.92          0.00
   func_ff.rpt                       237.52          0.00          7.34          0.00
   shift_ss.rpt                      792.53          0.00         22.71          0.00
   shift_ff.rpt                      867.09          0.00          7.34          0.00
   capture_ss.rpt                    792.53          0.00         19.92          0.00
   capture_ff.rpt                    867.09          0.00          7.34          0.00
   grep -q '^FAIL 1 supply vias' build/owncheck/grid_vias_bad.txt
   PASS 60268 supply vias of 7 definitions
   PASS 54504 supply vias of 14 definitions
   grep -q '^exit 0$' build/netsim/tile/shift.tmp && grep -q '^SCAN SHIFT PASS' build/netsim/tile/shift.tmp \
   SCAN SHIFT PASS 8 chains, 4813 cycles a domain
   grep -q '^exit 0$' build/netsim/top/shift.tmp && grep -q '^SCAN SHIFT PASS' build/netsim/top/shift.tmp \
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   status=0; timeout 600 build/netsim/capture_bad/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_tile/flops.tsv +out=build/netsim/capture_ba
   status=0; timeout 600 build/netsim/capture_tile/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_tile/flops.tsv +out=build/netsim/capture_b
   { echo "tied-D case: $(cat build/netsim/capture_bad/tie.txt)"; grep -E "^CHAIN $chain FAIL|^SCAN CAPTURE" build/netsim/capture_bad/result.txt; } > build/netsim/capture_bad/verdict.txt
   status=0; timeout 600 build/netsim/capture_tile/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_tile/flops.tsv +out=build/netsim/capture_t
   status=0; timeout 600 build/netsim/capture_tile/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_tile/flops.tsv +out=build/netsim/capture_t
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 1 mismatches, 20917 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS dpd_tile: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 0 mismatches, 20917 changed; 0 flops on no chain, 0 mismatches
   status=0; timeout 600 build/netsim/capture_top/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_top/flops.tsv +out=build/netsim/capture_top
   status=0; timeout 600 build/netsim/capture_top/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_top/flops.tsv +out=build/netsim/capture_top
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 1 mismatches, 20917 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35815 scanned flops, 286520 loaded, 286520 captured, 286520 compared, 0 mismatches, 90564 changed; 30 flops on no chain, 0 mismatches
   ! grep -q '^exit 0$' build/netsim/x_tile/float.log && grep -q 'RESET X FAIL' build/netsim/x_tile/float.log && grep -q '^UNKNOWN' build/netsim/x_tile/float.log || { echo "bad case passed: build/nets
   ! grep -q '^exit 0$' build/netsim/x_tile/noreset.log && grep -q 'RESET X FAIL' build/netsim/x_tile/noreset.log && grep -q '^UNKNOWN' build/netsim/x_tile/noreset.log || { echo "bad case passed: buil
   grep -q '^exit 0$' build/netsim/x_tile/tile.log && grep -q '^RESET X PASS' build/netsim/x_tile/tile.log || { tail -8 build/netsim/x_tile/tile.log; exit 1; }
   { echo "float case: $(cat build/netsim/x_tile/float.txt), $(grep -m1 'RESET X FAIL' build/netsim/x_tile/float.log | sed 's/.*RESET X FAIL //')"; \
     echo "no-reset case: $(grep -m1 'RESET X FAIL' build/netsim/x_tile/noreset.log | sed 's/.*RESET X FAIL //')"; \
     grep '^RESET X PASS' build/netsim/x_tile/tile.log; } > build/netsim/x_tile/verdict.txt
   RESET X PASS 407 cycles after reset, reset held 16 cycles
   ! grep -q '^exit 0$' build/netsim/x_top/noreset.log && grep -q 'RESET X FAIL' build/netsim/x_top/noreset.log && grep -q '^UNKNOWN' build/netsim/x_top/noreset.log || { echo "bad case passed: build/n
   grep -q '^exit 0$' build/netsim/x_top/top.log && grep -q '^RESET X PASS' build/netsim/x_top/top.log || { tail -8 build/netsim/x_top/top.log; exit 1; }
   { echo "no-reset case: $(grep -m1 'RESET X FAIL' build/netsim/x_top/noreset.log | sed 's/.*RESET X FAIL //')"; \
     grep '^RESET X PASS' build/netsim/x_top/top.log; } > build/netsim/x_top/verdict.txt
   RESET X PASS 460 cycles after reset, reset held 16 cycles
   hand-off manifest: 22 views in /work/release12/build/handoff/base/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast
   PASS eco cell count: 274 cells added, removed, resized or moved (at most 300)
   grep -q '^FAIL eco cell count: 301 cells' build/eco/count_moved.txt
   grep -q '^FAIL eco cell count: .*missing' build/eco/count_missing.txt
   grep -q '^exit 0$' build/netsim-eco/top/shift.tmp && grep -q '^SCAN SHIFT PASS' build/netsim-eco/top/shift.tmp \
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   status=0; timeout 600 build/netsim/capture_eco/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_eco/flops.tsv +out=build/netsim/capture_eco
   status=0; timeout 600 build/netsim/capture_eco/obj/scan_capture +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +patterns=8 +table=build/netsim/capture_eco/flops.tsv +out=build/netsim/capture_eco
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 1 mismatches, 20917 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35823 scanned flops, 286584 loaded, 286584 captured, 286584 compared, 0 mismatches, 90391 changed; 22 flops on no chain, 0 mismatches
   hand-off manifest: 22 views in /work/release12/build/handoff/eco/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast

The `SCAN CAPTURE FAIL` lines are the capture check's bad case, which must fail and did.
