run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,logic_cells,note
place_01_columns,place,-0.04,-0.04,-179.1,0.0998,,8849.3,56225,tiles on the west side of streams 0 and 1 and the east side of streams 2 and 3; check_floorplan failed on tiles 1 and 3
place_02_pairs,place,2.0,0.0,-202.4,0.0995,,8875.7,56225,column pairs sharing one lane; check_floorplan failed on tiles 2 and 3; the sideband took the east lane
place_03_north_band,place,2.3,0.0,-181.8,0.0985,,8857.0,56225,north band 36 um and AUX pins on the north half of the west edge; check_floorplan failed on queue 3
place_04_sdp_low,place,1.4,0.0,-223.9,0.0989,,8857.8,56225,SDP SRAM on the south band; all SRAMs face their logic by the distance rule
place_05_scan_enable,place,1.2,0.0,-232.0,0.0999,,8855.7,56225,scan_en free in the flow with the whole cycle; ideal clocks -63.0 ps; early check and check_floorplan pass
place_06_prefetch,place,1.1,0.0,-214.5,,,9125.4,58130,three-word prefetch in the slot multiplexer and the SDP hold release; ideal clocks -72.5 ps; early check and check_floorplan pass
cts_01_trunk,cts,-23.5,-58.0,8.5,,,9368,56225,first full tree: gates padded on their output net overshot by 47 ps; gated sinks to 344.5 ps derated; PHY outputs fail
cts_02_run2,cts,-9.4,-12.5,5.7,,,9303,56225,pads at the branch input; SRAM clocks hung on tree nets loaded them; stream 2 to 386.6 ps derated
cts_02_run4,cts,10.3,0.0,8.6,,,9364,56225,SRAM clocks on their own padded branches; PHY halves off the root; insertion at most 318.2 ps derated
route_01_first,route,-3.7,-3.7,7.9,0,0,,58130,global route without overflow (M2 47.7%); timing from global-route parasitics after repair; detailed route 18 min with 0 violations
signoff_01_first,signoff,8.1,0.0,-1.6,0,19618,9580,58130,func setup met at all corners; router patches lost to an extraction before the ECO write; shift-mode hold misses on crossings and PHY outputs
shift_hold_01_margin20,cts,,,,,,,58073,shift-mode hold repair at a 20 ps margin stopped on RSZ-0060 after 3472 buffers; gated registers were untimed with scan_en at 1
signoff_02_rebuilt,signoff,6.7,0.0,-64.0,0,0,9553,58073,lock (against in shift) rtl (FSM recoding) structure (bit 61) and shift-mode hold fail; DRC routing LVS clocks pass; gate 2 skew 85.3 ps
signoff_03_old,signoff,-69.6,-726.6,4.1,0,0,9648,58008,shift hold lock and responder registers now pass; setup misses on the rate_ahead write path; 38 SE pins over the slew limit; host_rsp_tdata[61] unmatched; gate skew 29 to 61 ps
signoff_04_rate,signoff,23.9,0.0,1.0,0,0,9578,57857,24 passed; only host_rsp_tdata[61] left open in the RTL match; trunk report shares SRAM hold and scan shift pass; gate skew 29 to 60 ps
signoff_05_closing,signoff,1.4,0.0,6.5,0,0,9644,57857,SIGNOFF PASS (lock not compared); two ECO rounds; repair_timing's hold buffer on a shared register output cost 14.8 ps of setup
signoff_06_release,signoff,15.9,0.0,6.3,0,0,9635,57857,SIGNOFF PASS with the lock; hold by delay buffers in front of each pin (33 shift and 990 functional of which 984 at SRAM inputs); all own checks pass
cts_03_sram_gates,cts,11.2,0.0,8.8,,,,57870,SRAM gates beside the SRAMs (run 2) then beside their root drivers (run 3); SRAM-input buffers of the tree stage 662 to 456; queue write pins 12 to 37 ps ahead of their regions
signoff_07_recovery,signoff,22.6,0.0,4.3,0,0,9571,57870,SIGNOFF PASS with the lock; SRAM clock gates (power 63.5 to 41.3 mW); clock slew 30.4 ps TT and 46.8 ps SS worst tree pin; SRAM-input buffers 1667 to 1075; all own checks pass
signoff_08_spares,signoff,23.6,0.0,8.3,0,0,9715,57870,SIGNOFF PASS with the lock from one make signoff in an empty folder at ff83c08; 988 spares in 52 groups and 3231 decaps; second build from empty compares equal; power 41.4 mW; SRAM-input buffers 1366; all own checks pass
fix_01_trial,signoff,23.5,0.0,8.3,0,0,9715,57815,trial fix on a copy of release 1.2's database: SIGNOFF FAIL on frozen alone (layers M1 to M7 listed as changeable; sign-off holds the listed layers); 28 other checks pass; record in signoff_09_nak
signoff_09_nak,signoff,23.5,0.0,8.3,0,0,9715,57815,SIGNOFF PASS with the lock from one make signoff in an empty folder at 21deb56: release 1.2 rebuilt from its commit (EQUAL) and fixed in metal (12 spares wired; 37 nets rerouted; frozen 0 cells added/removed/resized/moved); all own checks pass
signoff_10_eco,signoff,23.5,0.0,8.3,0,0,9715,57815,SIGNOFF PASS mstg (base; 28 passed) and mstg_nak (ECO; 29 passed; frozen 0 cells added/removed/resized/moved; 37 nets rerouted) from one make signoff in a folder exported from 114119d without history; base EQUAL to release 1.2 and ECO final views equal to release 1.3; all own checks pass; release run 30 passed
drc_seeds_10,drc,,,,,0,,,sign-off's DRC on five further draws of windows (--seed 1 to 5) of run signoff_10_eco's ECO layout: each PASS with 0 judged markers; the fix's 37 nets all have wire in some drawn window (1743 of 1786 segments)
build_11_first,signoff,1.6,0.0,1.7,0,0,9689,57877,first build of the release 2.0 flow (stage scripts of 6ddea2f): every sign-off check passed but record (setup against release 1.4's row); SRAM lead of the 8 tile and queue write pins 11.6 to 19.3 ps and SDP 14.4 ps; the ECO round sent every net to the router again (a name clash)
record_11_first,eco,-20.8,-207.8,7.0,0,0,,,first record build (export of 2ebb1d3) stopped after the ECO stage: the round's hold buffers and incremental route left stream 0's aligned_bits select 20.8 ps short; the setup pass of 6c0a47c on a copy of its database gave +16.5 ps (16 Vt swaps; 11 pin swaps)
record_11_second,signoff,16.5,0.0,8.1,0,0,,,second record build (export of 6c0a47c) with the setup pass: setup +16.5 ps at SS in the flow; sign-off failed electrical (20 loads of stream 0's aligned_bits select at 332 ps of slew at FF against 320 ps) and was stopped; slack passed
signoff_11_base,signoff,7.3,0.0,1.7,0,0,9689,57877,release 2.0: SIGNOFF PASS with the lock (28 passed) from one make signoff in an empty folder with 158c89a's inputs; SRAM lead 11.6 to 19.3 ps (tile and queue write) and SDP 14.4 ps; 987 SRAM-input buffers; 0 numbered flops; 8 revision pairs whole; all own checks pass
drc_seeds_11,drc,,,,,0,,,sign-off's DRC on ten further draws (--seed 1 to 10) of run signoff_11_base's layout: each PASS with 0 judged markers; with the record's draw 231 of 304 windows covered; the 73 unchecked hold 84% of the SRAM area
base_12_rebuild,final,,,,,,,,rebuild of release 2.0 in an empty build folder from an export of 0348a1b (one commit; 95 min beside other runs): make base gave final.odb final.def and final.v EQUAL to flow/base_2_0.sha256 (3 of 3 byte-identical)
signoff_12_crcnak,signoff,7.3,0.0,1.8,0,0,9689,57885,release 2.1: one make signoff in an empty folder from an export of 45b3539: release 2.0 rebuilt EQUAL; SIGNOFF PASS mstg (28) and mstg_crcnak (29 with frozen equiv rtl goals); 15 spares wired and 37 nets changed; every own check passes on both layouts; release run 30 passed
drc_fix_12,drc,,,,,0,,,sign-off's DRC on 20 further draws (--seed 1 to 20) of the development build of the fix (final.odb byte-identical to run signoff_12_crcnak's): each PASS; 23 of the 30 windows with a pin or via of the fix's 39 changed or moved nets checked; 7 unchecked
build_13_first,signoff,30.4,0.0,8.0,0,0,9867.4,58519,first build of the release 3.0 flow (scripts of e5a1c71 without the revision keep-outs): every sign-off check passed but record (setup +30.4 ps against release 2.1's +7.3 ps); goals passed; trunk report (SDP SRAM pin -7.0 ps of lead) and clock slew (51.6 ps at SS) failed
signoff_13_base,eco,42.3,0.0,-12.6,0,0,,58519,first record build of release 3.0 (export of 84e068c): post-route round left u_slot_mux.beat_index[2] at -12.6 ps of hold at FF and the shift report stopped the build before its final views; 2 hold buffers and 8 SRAM pads post-route; shift round left +1.6 ps at SS
build_14_dev,signoff,32.8,0.0,9.5,0,0,9876.0,58519,development build of signoff_13_base run on from its routed stage with the scripts of f445d1a: every sign-off check passed but record; goals passed; trunk report failed on the SDP SRAM pin at -2.9 ps of lead (the round had read +5.3 ps); with the lead pass of fc21321 it read +8.0 ps and passed; 8 of 8 revision trials passed
signoff_14_base,signoff,31.8,0.0,11.0,0,0,9991.8,58519,release 3.0: one make signoff in an empty folder from an export of fc21321: SIGNOFF PASS mstg (28 checks with lock and goals); every own check passes; 20 buffers and 42 nets after routing; 815 SRAM-input buffers; SDP lead 8.5 ps after the lead pass; bit 7's revision trial failed (an M2 patch on _058378_ near the bit's load)
drc_base_14,drc,,,,,0,,,sign-off's DRC on 10 further draws (--seed 1 to 10) of the layout of run signoff_14_base: each PASS; with the record's draw 230 of 304 windows checked; the 74 unchecked hold 86% of the SRAM area and 4% of the standard-cell area
signoff_15_base,signoff,26.7,0.0,8.8,0,0,9981.9,58519,release 3.0: one make signoff in an empty folder from an export of dcb3160 (bit buffers and the spare table): SIGNOFF PASS mstg (28 checks with lock and goals); every own check passes; revision trials 8 of 8; 17 buffers and 30 nets after routing; 772 SRAM-input buffers
drc_base_15,drc,,,,,0,,,sign-off's DRC on 10 further draws (--seed 1 to 10) of the layout of run signoff_15_base: each PASS; with the record's draw 232 of 304 windows checked; the 72 unchecked hold 84% of the SRAM area and 4% of the standard-cell area
views_16_dev,views,,,,,,,,release 3.0.1 development run of commit 118f23c on the final views of signoff_15_base: test coverage 96.88% and fault coverage 94.93% of 308336 collapsed faults with 3047 patterns and 0.11% aborted; pattern simulation PASS (17 patterns through the shift, 304 detected and 219 other sampled faults as classed); gate bench PASS on RTL and both netlists; 7 of 7 wrong run decisions caught; 8 of 8 clears; 5800 hold buffers classed
place_17_written,place,-31.2,-12741.1,,,,,60346,release 4.0 first attempt (export of cea1c3c): repair ended at -31.2 ps on written_step (the rate write's step subtracted from the bus into the early multiplexer branch); the place stage then stopped at the placement check (padding of 4 revision tie cells beside a tap)
signoff_17_base,signoff,31.8,0.0,8.3,0,0,10408.7,60928,release 4.0: layout from make signoff in an export of 5405ab2 (its sign-off failed on crossings and macros; stopped); make signoff --record in an export of 7540d28 on that build (same netlist; no stage after synthesis ran): SIGNOFF PASS mstg (28 checks; goals 6 of 6); 32 cells and 53 nets after routing; 797 SRAM-input buffers
