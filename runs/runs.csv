run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place-1,273bec0,rpc_bank,placement,21.0,0,,,,12230,ideal clocks at SS with scan flops and 5% OCV; queue depth 4
place-1,273bec0,genista_rpc,placement,19.1,0,,,,85311,ideal clocks at SS; area includes the four banks as blocks
route-1,82e7259,rpc_bank,sign-off (bank.signoff-1),4.0,0,13.0,0,0,6681.5,whole sign-off; failed only record and a stale mutants row; area is standard cells only
route-1,88ff9f8,genista_rpc,sign-off (top.signoff-1),11.8,0,12.4,0,2695,,flow's final report for slack; crossings electrical drc ir (6.53%) failed
route-2,4e6392d,rpc_bank,sign-off (bank.signoff-2),8.8,0,12.0,0,0,6711.2,SIGNOFF PASS; ir 0.20%; area is standard cells only
route-2,629ddc8,genista_rpc,sign-off (top.signoff-2),16.7,0,12.4,0,882,9405.4,crossings and ir (2.35%) failed; M4.W.3 open; area is standard cells only
route-3,987bb65,genista_rpc,final (flow report),18.7,0,12.9,0,,86272,RTL d00ce94; area includes the banks and macros; own checks pass (checks.final-1); flat setup +11.4 hold +12.2
route-3,987bb65,genista_rpc,sign-off (top.signoff-3),27.4,0,12.5,0,882,9358.9,RTL d00ce94; crossings and levels pass; ir VDD 2.07% open; area is standard cells only
route-3,4e6392d,rpc_bank,sign-off (bank.signoff-3),8.8,0,12.0,0,0,6711.2,SIGNOFF PASS on RTL d00ce94; area is standard cells only
pdn-1,8902d51,rpc_bank,sign-off drc ir routing (bank.pdn-1),2.6,0,13.5,0,0,12392,flow's final report for slack and area; ir VDD 0.22% VSS 0.21%; routing clean; utilization 55.4%
pdn-1,8902d51,genista_rpc,sign-off drc ir (top.pdn-1),7.4,0,12.8,0,0,86211,flow's final report for slack and area; M4.W.3 gone in 251 windows; its ir counted the banks at 0 W and is no result
repair-0,2ae76d9,genista_rpc,final (flow report),18.7,0,12.9,0,0,9358.9,baseline of the repair runs; 71314 cells; 13537 crosstalk buffers after global routing; area is standard cells only
repair-1,46c10a5,genista_rpc,final (flow report),3.1,0,11.3,0,0,8384.4,crosstalk buffering off from placement on; 60853 cells; 60 router violations before the ECO; area is standard cells only
repair-1,46c10a5,genista_rpc,sign-off (top.repair-1),-1.8,-2.8,,,,,timing only; stopped after slack and electrical; electrical passed; setup missed at SS in func mbist tap
repair-2,960e385,genista_rpc,final (flow report),18.7,0,12.2,0,0,8362.9,crosstalk buffering off from global routing on; 58540 cells; area is standard cells only
pdn-2,8902d51,rpc_bank,sign-off (bank.signoff-4),0.3,0,13.3,0,0,6709.8,whole run; only rtl failed (reader killed for memory); ir VDD 0.22%; power 52.58 mW; area is standard cells only
pdn-2,8902d51,genista_rpc,sign-off ir (top.ir-2),,,,,,,banks at 52.58 mW each from bank.signoff-4; ir VDD 1.91% VSS 1.57% against 2.15%
repair-2,960e385,genista_rpc,sign-off (top.repair-2),28.2,0,12.0,,,,--only timing electrical routing; all 9 checks passed; 1130400 um of wire
signoff-5,a36f702,rpc_bank,sign-off (bank.signoff-5),0.3,0,13.3,0,0,6709.8,SIGNOFF PASS; whole run on the layout of ca2543c; ir VDD 0.22%; power 52.56 mW; mutants 27/30 and 19/20; area is standard cells only
signoff-5,a36f702,genista_rpc,sign-off (top.signoff-4),20.5,0,12.1,0,0,9756.5,SIGNOFF PASS with --record; whole run on the layout of ca2543c; ir VDD 1.915% VSS 1.57%; power 291.2 mW; mutants 26/30 and 16/20; area is standard cells only
release-1.0,5c95cbd,rpc_bank,sign-off --release (release-1.0),0.3,0,13.3,0,0,6709.8,SIGNOFF PASS from a clean checkout in one make signoff run; mutants 29/30 and 20/20; area is standard cells only
release-1.0,5c95cbd,genista_rpc,sign-off --release (release-1.0),20.5,0,12.1,0,0,9756.5,SIGNOFF PASS from a clean checkout in one make signoff run; own checks pass; flat setup +8.7 hold +12.1; insertion 529.5 skew 33.4; area is standard cells only
outline-1,ce3de84,genista_rpc,global route,18.1,0,10.4,0,,86606,LINE_BUFFER_X 247.2 of three positions (257.2 +10.7 and 265.2 +13.2); spine 102.33 um; detailed route later left 340 M5 violations at the north banks' edge
outline-2,ef352d3,genista_rpc,final (flow report),25.0,0,12.3,0,0,86787,M6 straps at offset 0.23; 0 router violations; 257.2 gave +14.5
outline-2,ef352d3,genista_rpc,sign-off (top.signoff-5),28.8,0,12.2,0,0,9896.8,whole run with --record; only electrical failed (scan_in[25] buffer input slew 0.3257 ns); ir VDD 1.719% VSS 1.511%; area is standard cells only
outline-2,ef352d3,rpc_bank,sign-off (bank.signoff-6),0.3,0,13.3,0,0,6709.8,SIGNOFF PASS in the working build (lock not applicable); bank unchanged; area is standard cells only
outline-3,55fee86,genista_rpc,sign-off slack electrical placement (top.timing-6),21.3,0,12.4,0,,9801.9,south pins' buffers above their pins; worst slew 0.31 ns; area is standard cells only
release-1.1,3499f4e,rpc_bank,sign-off --release (release-1.1),0.3,0,13.3,0,0,6709.8,SIGNOFF PASS from a clean checkout in one make signoff run; bank unchanged; mutants 29/30 and 20/20; area is standard cells only
release-1.1,3499f4e,genista_rpc,sign-off --release (release-1.1),21.3,0,12.4,0,0,9801.9,SIGNOFF PASS from a clean checkout in one make signoff run; die 112970 um2; ir VDD 1.718% VSS 1.511%; flat setup +3.2 hold +12.4; insertion 549.0 skew 30.4; area is standard cells only
eco1-1,66a6cba,genista_rpc_eco1,ECO stage,-10.3,-31.4,7.6,,0,,stage report; AO21 of the read-back 54 um from its register; 274 cells added; 512-pattern patch
eco1-2,3961a06,genista_rpc_eco1,ECO stage,25.2,0,11.7,,0,,setup margin 25 ps drew 402 buffers; 433 repair cells; not committed as such
eco1-3,3961a06,genista_rpc_eco1,ECO stage,12.7,0,12.4,,0,,22 released cells moved by sizing (frozen placement failed)
eco1-4,3961a06,genista_rpc_eco1,ECO stage,15.0,0,12.4,,0,,threshold swaps only on released cells; 493 buffers; not committed as such
eco1-5,3b6ac2b,genista_rpc_eco1,ECO stage,9.8,0,12.4,,0,,resized released cells put back; 0 moved 279 added; flat -0.4 ps
eco1-6,190235c,genista_rpc_eco1,ECO stage,11.0,0,12.4,,0,,nearer copies of inputs; flat +3.6 ps; 282 added
eco1-signoff-1,190235c,genista_rpc_eco1,sign-off (eco1.signoff-1),,,,,,,gatesim and equiv failed (31 registers) on the 512-pattern patch; stopped after 20 min
eco1-7,f39917e,genista_rpc_eco1,ECO stage,13.1,0,12.4,,0,,16384-pattern patch: 315 cells and 56 removed; 223 buffers in one pass; not committed as such
eco1-8,f39917e,genista_rpc_eco1,ECO stage,10.1,0,12.4,,0,,repair a few cells at a time: 329 added; not committed as such
eco1-9,f39917e,genista_rpc_eco1,ECO stage,10.7,0,12.4,,0,,46 freed cells reused: 284 added 10 removed; flat -1.7 ps; not committed as such
eco1-10,f39917e,genista_rpc_eco1,ECO stage,17.9,0,12.4,,0,,setup margin 20 ps: 289 repair cells; not committed as such
eco1-11,f39917e,genista_rpc_eco1,ECO stage,10.8,0,12.4,,0,86727,inputs seen 15 ps late in repair; 289 added 10 removed 38 resized 0 moved; flat +5.1 ps; area is the stage report's
checks.eco1-1,f39917e,genista_rpc_eco1,own checks on final netlists,5.1,,12.4,,,,flat timing with the flow's extraction; scan 90 chains 40002 flops; MBIST 3828 cycles; insertion 527.3 skew 24.9; SLVT 8.9%
checks.top-1,f39917e,genista_rpc,own checks clock-tree flat-timing,9.6,,12.4,,,,release 1.1's top rebuilt here and read with the flow's extraction; insertion 528.3 skew 26.4
eco1-signoff-2,f39917e,genista_rpc_eco1,sign-off (eco1.signoff-2),,,,,,,on 15 cores; main process killed for memory after 10 minutes; every check it ended passed
eco1-signoff-3,f39917e,genista_rpc_eco1,sign-off -j 8 --record (eco1.signoff-3),24.0,0,12.4,0,0,9836.6,31 passed; levels failed (no bank run in this build) so banks' power left out (82.0 mW); 289 added 10 removed 38 resized 0 moved; area is standard cells only
bank.signoff-7,1a4c280,rpc_bank,sign-off (bank.signoff-7),0.3,0,13.3,0,0,6709.8,SIGNOFF PASS in the working build; record matched; area is standard cells only
eco1.power-1,1a4c280,genista_rpc_eco1,sign-off power ir levels --record (eco1.power-1),,,,,,,after bank.signoff-7; power 292.2 mW with each bank's own 52.56 mW; ir VDD 1.720% VSS 1.511%; levels passed
flat.awvalid-1,6e83a92,genista_rpc_eco1,flat timing func SS (runs/scripts/flat_awvalid.tcl),5.2,,,,,,axi_awvalid register to port: 135.7 ps in release 1.1 and 5.2 ps in the ECO (new AND5 95 um away on the weak flop's QN); with eco1.signoff-3's extraction 20.3 on that path and 4.0 worst (scan_in[55] into u_bank1)
release-1.2-1,1b40080,all,make signoff --release (release-1.2-1),,,,,,,bank SIGNOFF PASS; top SIGNOFF FAIL on faults: the release-only faults clock_tree_bypass and flat_timing_short_period found no layout in their clean copies (needs lacked the DEFs); stopped during the ECO's sign-off; the final DEFs of all three levels matched the working build's
release-1.2,d5f85c3,all,make signoff --release (release-1.2),24.0,0,12.4,0,0,9836.6,SIGNOFF PASS at rpc_bank genista_rpc genista_rpc_eco1 and every own check; 136 min exit 0; flat +4.0/+12.4 insertion 549.0 skew 30.1; handoff 59 s
bank.spare-1,2c18222,rpc_bank,spare stage signoff --only timing frozen structure placement routing,4.0,0,10.0,0,0,6750.3,20 spare groups in the released routed bank; 323 cells added (40.5 um2) none moved; utilization 55.8%; all 12 checks passed; final DEF 2f940f68 rebuilt identically at 824bdfc
top.timing-13,824bdfc,genista_rpc,signoff --only timing on an earlier top build with the released bank,27.8,0,12.3,0,0,10016,55 groups; worst setup axi_rdata[64] to u_read_data.storage[329]; flat +10.5/+12.3; axi_awvalid to port +142.2; spine cut at x=89.5 70.6%; not the layout of the release
top.record-1,e32b5ea,genista_rpc,signoff --only placement routing power structure frozen --record,,,,0,0,9953.9,57 groups 912 cells reach 20.0 um; frozen footprint 4/4; power 82.5 mW without the banks' share (no bank sign-off in the folder) so power_mw not recorded; worst spine cut 69.8% at x=89.5 (1786 nets)
bank.equiv-1,a624cfe,rpc_bank,signoff --only equiv rtl,,,,,,,equiv 6/6 and rtl 6/6 with the 40 spare flops and 280 spare gates and ties in the netlist and no entry for them
top.equiv-1,a624cfe,genista_rpc,signoff --only equiv rtl,,,,,,,equiv 6/6 and rtl 7/7 with the 114 spare flops and 798 spare gates and ties in the netlist and no entry for them
release-1.3-1,a624cfe,all,make signoff --release (release-1.3-1),,,,,,,bank failed faults: floorplan_bad_bank named build/rpc_bank/7_place.def which the spare level no longer holds; stopped during the top's sign-off
release-1.3-2,e032c76,all,make signoff --release (release-1.3-2),2.5,0,12.4,0,0,9953.9,97 min exit 2; bank SIGNOFF PASS (32); top SIGNOFF FAIL on faults (flat_timing_short_period failed without its fault) and record (setup 2.5 ps against 21.3); own flat-timing -16.3 ps scan_in[56] into u_bank1 first chain flop; scan-sim reset mbist slvt clock-tree passed; utilization and spares not reached
top.fix-1,ab8517c,genista_rpc,layout final and own flat timing with the flow's extraction,25.2,0,12.3,0,0,,scan inputs added to the top's 15 ps port allowance; flat +10.7/+10.6 with the flow's extraction; sign-off not run on this layout
top.timing-14,ab8517c,genista_rpc,signoff --only timing on top.fix-1's layout (read before its end),18.0,0,,0,0,,slack electrical corners parasitics passed; own flat timing with the sign-off's top extraction and the flow's bank extraction +0.06 ps on scan_in into u_bank1's first chain flop (u_slots.ray[166][7]); too thin to call closed
top.fix-2,7faa4a0,genista_rpc,layout final and own checks with the flow's extraction,27.7,0,12.5,0,0,86845,scan inputs given a 30 ps allowance of their own (SCAN_PORT_LATE); spares utilization slvt clock-tree pass; worst spine cut 69.8%
top.timing-15,7faa4a0,genista_rpc,signoff --only timing on top.fix-2's layout (read before its end),27.4,0,12.4,0,0,,slack electrical corners parasitics passed; scan_in[46] into u_bank1 +35.8 ps (+18.0 in top.timing-14); own flat timing with the sign-off's top extraction +10.7/+10.6 ps on bank-internal paths
release-1.3-3,e0964f6,all,make signoff --release (release-1.3-3),27.4,0,12.4,0,0,9955.0,104.5 min exit 0 from a clean clone with an empty build folder; SIGNOFF PASS rpc_bank (31; lock N/A: no lock folder beside the clone) and genista_rpc (32; lock N/A); every own check passed: flat +15.2/+10.0 ps; insertion 532.7 skew 25.7 ps; IR top 1.740%/1.531% bank 0.221%; power 295.3 mW; bank setup +4.0 hold +10.0 ps
lock-1.3,e0964f6,all,signoff --only lock at both levels on a clone beside the lock folder,,,,,,,PASS 3 of 3 at rpc_bank and at genista_rpc
release-1.3-4,e0964f6,all,make signoff --release (release-1.3-4),27.4,0,12.4,0,0,9955.0,109.6 min exit 0 from a clean clone beside the lock folder with an empty build folder (second start; the first was cut off by a machine restart after the bank's SIGNOFF PASS); SIGNOFF PASS rpc_bank (32 with lock) and genista_rpc (33 with lock); same final DEFs (e6e62907 2f940f68 099dbbd2) and every figure of release-1.3-3; every own check passed
model-1.3,c21adde,model,make model and make -C model/murphi check-bad (4 threads; one a fault),,,,,,,check 16.2 min: all 10 runs pass (protocol_write_limit 6269910 states 162 s; protocol_slots 6955984 155 s); check-bad 3.5 min: 18 of 18 faults caught
alloc.bench-0,5716079,genista_rpc,bench runs in Verilator on release 1.3's RTL and the repaired RTL (4 threads),,,,,,,allocation: fails on release 1.3's RTL (34 33 33 0) and passes on the repaired (0 0 50 50; 50 50 0 0; 0 50 50 0); one_port traversal 0.9972-0.9992 before and 0.9982-0.9995 after at depth 4 and 0.9980-0.9992 at depth 12 against 1.0
alloc.probe-1,5716079,genista_rpc,one_port seed 1 with a probe in a copy of rpc_port,,,,,,,every lost traversal cycle of the window follows an ACTIVATE held with act_ready low and answer-queue room
alloc.probe-2,5716079,genista_rpc,one_port seeds 1-4 with four-entry ACTIVATE queues in a copy of rpc_activation,,,,,,,traversal 1.0 in all four; shader 0.9998 in three; change not made
alloc.layout-1,5716079,all,make final and image (THREADS=8; repaired RTL in the working tree),27.3,0,12.7,0,0,,bank final DEF 2f940f68 as release 1.3; top 6.3 min; flat +10.7/+10.6 ps (flow's extraction); insertion 525.2 skew 30.4 ps; spine cut 69.9%
alloc.phys-1,5716079,genista_rpc,signoff --only physical and timing checks --record (working tree),25.4,0,12.6,0,0,10065.1,SIGNOFF PARTIAL: 20 passed; 70.7 min
alloc.bank-1,5716079,rpc_bank,signoff --record (working tree),4.0,0,10.0,0,0,6750.3,SIGNOFF PASS 31 passed; IR 0.221%; power 53.18 mW; 75.0 min
alloc.cm-1,5716079,genista_rpc,signoff --only coverage and mutants before tb/pending,,,,,,,both ERROR: the one_port run fails with no mutant on (traversal 0.9985)
alloc.rest-1,5716079,genista_rpc,signoff --only source and power checks --record (working tree),,,,,,,bench gatesim power ir levels faults pass; coverage and mutants open on one_port; goals failed only on die area not measured by --only; IR 1.740%/1.530%; 295.4 mW
ci-alloc-1,0af990b,all,.ci/run with an empty HOME on a clean clone,,,,,,,9 of 9 steps passed in 19.5 min; top sources SIGNOFF PARTIAL with coverage and mutants open
alloc-signoff-1,0af990b,all,make signoff (no release bars) from a clean clone beside the lock folder,25.4,0,12.6,0,0,10065.1,144.0 min exit 0; SIGNOFF PASS rpc_bank (32) and SIGNOFF OPEN genista_rpc (31 passed; coverage and mutants open on one_port 0.9985); every own check passed: flat +15.2/+10.0 ps; insertion 534.7 skew 26.1 ps; SLVT 10.0%; IR top 1.740%/1.530% bank 0.221%; power 295.4 mW; same final DEFs as alloc.layout-1 (top fb81e3e3; bank 2f940f68)
claim.bench-0,9b859c4,genista_rpc,bench runs in Verilator: sources of 9b859c4 with the one-bank-a-port bench,,,,,,,one_port d4 seeds 1-7: trv 0.9975-0.9995 and 83-104 of ~590 rays placed in a port's bank; d12 seeds 1-3: 0.9988-0.9995 and 83-89; workload d4 seeds 1-3: shd 0.9992-1.0 and 87-105 placed in a port's bank; all fail
claim.probe-1,cb9cbc7,genista_rpc,probes in copies of rpc_activation (Verilator),,,,,,,with the bank rule alone: a WAIT_SLOT entry tried five times from cycle 11225 to 13990 (seed 1 set-up) while new ACTIVATEs took each offer; review seed 1: a spill write waited over 3000 cycles behind the L2 model's random pick
claim.bench-1,cb9cbc7,genista_rpc,bench runs in Verilator with the mend (d4 and d12),,,,,,,one_port seeds 1-10 and workload seeds 1-6 alternating plus each ACTIVATE order alone seeds 1-6: every port 1.0; lines 0.2585-0.2790; 0 rays in a port's bank; every other run at seed 1 and review seeds 1-3 pass
claim.layout-1,cb9cbc7,all,make final (THREADS=8; sources of cb9cbc7 in the working tree),25.1,0,13.1,0,0,,bank final DEF as release 1.3; top 6 min; flow timing setup SS +25.1 ps hold FF +13.1 ps; spine cut 64.2%
claim.fn-1,cb9cbc7,genista_rpc,signoff --only lock design bench coverage mutants (-j 6 beside claim.top-1),,,,,,,SIGNOFF PARTIAL 5 passed: coverage 99.0/98.7%; mutants 26/30 and 17/20 (survivor 104 in bank 3's spill wait count that claim.top-1 caught); survivor proofs killed for memory
claim.top-1,256804d,genista_rpc,signoff --record (working tree),27.7,0,12.6,0,0,10096.1,SIGNOFF FAIL 31 passed: levels failed as the bank's report predates the top's sources; coverage 99.0/98.7%; mutants 26/30 and 18/20; IR 1.739%/1.527%; 294.7 mW; 79 min
claim.checks-1,256804d,all,make scan-sim reset-sim mbist-sim slvt-share utilization spares STAGE=final,,,,,,,all pass: scan 90 chains 40441 flops 456 shifts (1334 unknown captures); MBIST 3828 cycles 000000 and 000200 stuck; SLVT 9.3%; bank util 55.8%; spares 20/59 groups reach 20.0/19.9 um
claim.flat-0,256804d,all,make clock-tree flat-timing STAGE=final during claim.bank-1,,,,,,,flat +10.7/+10.6 ps with the flow's extraction of the bank; insertion 541.0 skew 26.4 ps
claim.bank-1,c958b88,rpc_bank,signoff --record -j 10 (working tree),4.0,0,10.0,0,0,6750.3,SIGNOFF PASS 31 passed; mutants 28/30 and 20/20 (new survivor: slot 220 busy not set by a refill claim); IR 0.221%; 52.5 mW; 21 min
claim.checks-2,c958b88,all,make clock-tree flat-timing STAGE=final after claim.bank-1,,,,,,,insertion 541.0 ps skew 26.4 ps over 40469 flops; flat setup +15.2 ps (func SS) hold +10.0 ps (func FF)
claim.model-1,06dd1f4,model,make -C model/murphi activation checks and their four faults (4 threads),,,,,,,activation_trv 1834936 states 206 s; activation_shd pass; activation_entries 3087151 states 93 s; table_bypass merge_bypass claim_block pipeline_own_pin caught
claim.figures-1,c958b88,genista_rpc,make figures THREADS=4,,,,,,,depth 8 and 12: workload and one_port 1.0/1.0 with 0.2707 and 0.2692 lines a cycle; random seeds 1 and 2 pass; exit 0
claim.mut22-1,c958b88,genista_rpc,spill_errors with slot 220's busy-on-claim mutant planted by hand (Verilator),,,,,,,fails: ACTIVATE after a failed refill into slot 220 status 1 expected 0; the unmutated copy passes at d4 seeds 1-2 and d12 seed 1
claim.top-2,c958b88,genista_rpc,signoff --record --out build/signoff/genista_rpc.2 (working tree),,,,,,,stopped twice within ten minutes: first while the bank's new survivor was weighed and then for the bench change of 1fe4b25
claim.bank-2,1fe4b25,rpc_bank,signoff --record -j 14 (working tree),4.0,0,10.0,0,0,6750.3,SIGNOFF PASS 31 passed; mutants 29/30 and 20/20 (survivor: spill_last as in release 1.3); coverage 100/99.5%; IR 0.221%; 52.5 mW; 21 min
claim.top-3,1fe4b25,genista_rpc,signoff --record (working tree),,,,,,,stopped after a few minutes: two comments in rpc_activation.sv still named the bank of the last request; fixed in c736c90 and both levels run again
claim.bank-3,c736c90,rpc_bank,signoff --record -j 14 (working tree),4.0,0,10.0,0,0,6750.3,SIGNOFF PASS 31 passed; mutants 29/30 and 20/20; coverage 100/99.5%; IR 0.221%/0.218%; 52.5 mW; 21 min
claim.top-4,c736c90,genista_rpc,signoff --record -j 8 (working tree) after claim.bank-3,27.7,0,12.6,0,0,10096.1,SIGNOFF PASS 32 passed (levels included); coverage 99.0/98.7%; mutants 26/30 and 18/20 (release 1.3's survivors); IR 1.718%/1.519%; 291.9 mW; DRC 0 in 238 windows; 84 min
ci-claim-1,d91d66f,all,.ci/run with an empty HOME on a clean clone,,,,,,,9 of 9 steps passed in 22 min; top sources SIGNOFF PARTIAL with coverage and mutants passed
claim-signoff-1,329c863,all,make signoff THREADS=8 SIGNOFF_FLAGS=--record from a clean clone beside the lock folder with an empty build folder,27.7,0,12.6,0,0,10096.1,132.0 min exit 0; SIGNOFF PASS rpc_bank (31) and genista_rpc (32 with levels; coverage 99.0/98.7%; mutants 26/30 and 18/20); every own check passed: scan 90 chains 40441 flops; MBIST 3828 cycles; SLVT 9.3%; flat +15.2/+10.0 ps; insertion 541.0 skew 26.4 ps; IR top 1.718%/1.519% bank 0.221%/0.218%; 291.9 mW; final DEFs bank 2f940f68 (base e6e62907) as release 1.3 and top 8426584d as claim.layout-1; spine cut 64.2% (flow/spine_cuts.py after the run); make image redrew doc/images unchanged
claim.figures-2,329c863,genista_rpc,make figures THREADS=4 on a clean clone,,,,,,,depth 8 and 12: workload and one_port 1.0/1.0 with 0.2707 and 0.2692 lines a cycle; random seeds 1 and 2 pass; exit 0
ci-claim-2,776a876,all,.ci/run with an empty HOME on a clean clone,,,,,,,9 of 9 steps passed in 23.3 min; top and bank sources SIGNOFF PARTIAL with coverage and mutants passed
