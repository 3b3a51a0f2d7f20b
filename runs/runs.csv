run,stage_reached,timing_from,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,drc_violations,design_area_um2,record
first-placement-64,detail_place,placement estimate with ideal clocks,46.9,0.0,15.5,,,,22404,early_ir.rst
cts-leaf,cts,placement estimate after the tree,3.2,0.0,10.0,,,,18923,macro_clock.rst
macro-bufx4,views,routed extraction,37.2,0.0,10.1,0,5,,19043,macro_clock.rst
macro-bufx8,views,routed extraction,56.0,0.0,9.9,0,5,,19007,macro_clock.rst
bank-gap,views,routed extraction,56.0,0.0,10.9,0,0,,19052,bank_abutment.rst
port-buffers,views,routed extraction,42.5,0.0,8.8,0,5,,19019,port_buffers.rst
outline-53,views,routed extraction,51.1,0.0,6.9,0,0,,19002,outline_53.rst
signoff-full,views,sign-off extraction,40.9,0.0,8.0,0,0,0,18757,signoff_full.rst
start-53,views,routed extraction,40.7,0.0,8.3,0,0,,18970,starting_outline.rst
ir-straps,views,routed extraction,33.2,0.0,8.0,0,0,,18948,ir_hot_spots.rst
ir-hold-cells,views,routed extraction,42.9,0.0,10.1,0,0,,18868,ir_hot_spots.rst
ir-link,views,routed extraction,54.0,0.0,6.9,0,0,,18900,ir_hot_spots.rst
signoff-clean-1,views,sign-off extraction,74.7,0.0,2.4,0,0,0,18685,signoff_final.rst
signoff-clean-2,views,sign-off extraction,57.4,0.0,0.9,0,0,0,18679,signoff_final.rst
signoff-final,views,sign-off extraction,57.4,0.0,0.9,0,0,0,18679,signoff_final.rst
release-1.0,views,sign-off extraction,57.4,0.0,0.9,0,0,0,18679,signoff_final.rst
hold-margin,views,sign-off extraction,55.4,0.0,13.1,0,0,0,,hold_margin.rst
record-1.1,views,sign-off extraction,55.4,0.0,13.1,0,0,0,18767,signoff_1.1.rst
release-1.1,views,sign-off extraction,55.4,0.0,13.1,0,0,0,18767,signoff_1.1.rst
eco-first,views,sign-off extraction,56.3,0.0,13.1,0,0,0,18772,eco_1.2.rst
record-1.2,views,sign-off extraction,56.3,0.0,13.1,0,0,0,18772,eco_1.2.rst
release-1.2-oom,views,sign-off extraction,,,,,,,,signoff_1.2.rst
release-1.2,views,sign-off extraction,56.3,0.0,13.1,0,0,0,18772,signoff_1.2.rst
hold-trial-1,eco,flow extraction one corner a session,38.1,0.0,7.0,,0,,,port_hold.rst
hold-trial-2,eco,flow extraction one corner a session,-24.4,-47.5,8.6,,0,,,port_hold.rst
hold-trial-3,eco,flow extraction one corner a session,43.5,0.0,5.1,,0,,,port_hold.rst
flow-2.0,views,flow extraction one corner a session,38.5,0.0,7.0,0,0,0,18800,respin_2.0.rst
signoff-slack-2.0,views,sign-off extraction,62.6,0.0,6.5,,,,,respin_2.0.rst
record-2.0,views,sign-off extraction,62.6,0.0,6.5,0,0,0,18800,respin_2.0.rst
release-2.0,views,sign-off extraction,62.6,0.0,6.5,0,0,0,18800,signoff_2.0.rst
eco-2.1-first,eco,flow extraction one corner a session,-9.6,-9.6,,0,0,,18800,eco_2.1.rst
eco-2.1,eco,flow extraction one corner a session,38.5,0.0,7.2,0,0,,18800,eco_2.1.rst
record-2.1,eco,sign-off extraction,62.5,0.0,6.5,0,0,0,18800,eco_2.1.rst
release-2.1,eco,sign-off extraction,62.5,0.0,6.5,0,0,0,18800,eco_2.1.rst
sq64-route-1,detail_route,routed extraction,,,,0,2,,,sq64_closure.rst
sq64-a,views,flow extraction one corner a session,11.3,0.0,6.8,0,0,,22799,sq64_closure.rst
sq64-slack1,views,sign-off extraction,35.7,0.0,5.8,0,0,,22799,sq64_closure.rst
sq64-m,views,flow extraction one corner a session,73.9,0.0,7.1,0,0,,,sq64_closure.rst
sq64-b,views,flow extraction one corner a session,90.2,0.0,7.1,0,0,,,sq64_closure.rst
record-sq64,views,sign-off extraction,92.4,0.0,5.7,0,0,0,22662,sq64_closure.rst
release-3.0,views,sign-off extraction,92.4,0.0,5.7,0,0,0,22662,sq64_closure.rst
e1,views,flow extraction one corner a session,75.5,0.0,,,,,,sq64_leakage.rst
e2,views,flow extraction one corner a session,53.2,0.0,,,,,,sq64_leakage.rst
e3,views,flow extraction one corner a session,60.0,0.0,7.2,,,,,sq64_leakage.rst
sq64-slack2,views,sign-off extraction,63.3,0.0,5.1,,,,,sq64_leakage.rst
v1_20,views,sign-off extraction,-31.45,-9540,6.47,,,,,900_first_measurement.rst
v1_21,eco,sign-off extraction,-31.45,-9608,6.47,,,,,900_first_measurement.rst
p900-1,views,sign-off extraction,71.5,0.0,5.4,398,0,,,900_closure.rst
record-sq64-2,views,sign-off extraction,,,,,,,,sq64_leakage.rst
record-900,views,sign-off extraction,,,,,,,,900_closure.rst
record-sq64-3,views,sign-off extraction,,,,,,,,sq64_leakage.rst
record-sq64-4,views,sign-off extraction,63.3,0.0,5.1,,0,,,sq64_leakage.rst
record-900-2,views,sign-off extraction,,,,,,,,900_closure.rst
record-900-3,views,sign-off extraction,,,,,,,,900_closure.rst
record-900-4,views,sign-off extraction,71.5,0.0,5.4,,0,,,900_closure.rst
trial-2.2,views,sign-off extraction,73.1,0.0,5.0,0,0,0,18617,repair_2.2.rst
irA,views,flow estimate at SS,57.3,0.0,7.1,,0,,,repair_2.2.rst
irB,views,flow estimate at SS,37.9,0.0,,,0,,,repair_2.2.rst
rel22,views,sign-off extraction,68.9,0.0,4.2,0,0,0,18635,repair_2.2.rst
rel22b,views,flow estimate at SS,50.5,0.0,10.1,,0,,,repair_2.2.rst
rel22c,views,sign-off extraction,67.8,0.0,7.0,0,0,0,18647,repair_2.2.rst
fn3,synth,none,,,,,,,,repair_2.2.rst
fn4,views,none,,,,,,,,repair_2.2.rst
mut-sq64,none,none,,,,,,,,repair_2.2.rst
mut-900,none,none,,,,,,,,repair_2.2.rst
h85,views,flow estimate at SS,50.5,0.0,8.6,,0,,,repair_2.2.rst
rel22d,views,sign-off extraction,67.8,0.0,5.4,0,0,0,18642,repair_2.2.rst
fresh22d,views,none,,,,,,,,repair_2.2.rst
rel22e,views,sign-off extraction,67.8,0.0,5.4,0,0,0,18642,repair_2.2.rst
caseF,none,none,,,,,,,,repair_2.2.rst
caseF-sq64,none,none,,,,,,,,repair_2.2.rst
caseF-900,none,none,,,,,,,,repair_2.2.rst
mut23-sq64,none,none,,,,,,,,repair_2.2.rst
mut23-900,none,none,,,,,,,,repair_2.2.rst
rel23,views,sign-off extraction,67.8,0.0,5.4,0,0,0,18642,repair_2.2.rst
ci23,none,none,,,,,,,,repair_2.2.rst
bench24,none,none,,,,,,,,apb_reset_config.rst
apbcfg,none,none,,,,,,,,apb_reset_config.rst
ci24,none,none,,,,,,,,apb_reset_config.rst
sq64-rep,eco,flow extraction at SS after hold repair,-3.9,-3.9,24.1,,,,,sq64_repaired_layout.rst
mut24-sq64,none,none,,,,,,,,repair_2.2.rst
sq64-keep,views,flow extraction at SS after hold repair,60.0,0.0,24.1,,0,,22845,sq64_repaired_layout.rst
sq64-slack3,views,sign-off extraction,66.0,0.0,7.3,,,,,sq64_repaired_layout.rst
rel900,views,sign-off extraction,41.5,0.0,5.0,,0,0,,900_repair.rst
rel900b,views,sign-off extraction,41.5,0.0,6.1,,0,0,,900_repair.rst
ci25,none,none,,,,,,,,900_repair.rst
relsq64,signoff,sign-off extraction,,,,,,,,sq64_repaired_layout.rst
relsq64p,views,sign-off extraction,66.0,0.0,7.3,,0,0,,sq64_repaired_layout.rst
rel900c,views,sign-off extraction,41.5,0.0,6.1,,0,0,,900_repair.rst
mut25-sq64,none,none,,,,,,,,sq64_repaired_layout.rst
audit-probe,none,sign-off extraction,,,,,,,,sq64_repaired_layout.rst
ci26,none,none,,,,,,,,sq64_repaired_layout.rst
relsq64b,signoff,sign-off extraction,66.0,0.0,7.3,,0,0,,sq64_repaired_layout.rst
trace-f,none,none,,,,,,,,repair_2.2.rst
ci27,none,none,,,,,,,,repair_2.2.rst
ci28,none,none,,,,,,,,repair_2.2.rst
