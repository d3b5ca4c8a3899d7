Written by `python3 -m pdnaugment.bars` from the judged runs under /work/release/build/signoff/full.

| bar | where | figures | verdict |
| --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.6 -> 19.3 mV (44.2%) | met |
| drop below baseline | func-zero VDD | 19.3 vs 22.3 mV | met |
| drop 25% below start | func-zero VSS | 38.3 -> 22.0 mV (42.6%) | met |
| drop below baseline | func-zero VSS | 22.0 vs 28.7 mV | met |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 26.0 mV | met |
| drop 25% below start | func-upper VDD | 47.8 -> 26.6 mV (44.4%) | met |
| drop below baseline | func-upper VDD | 26.6 vs 30.8 mV | met |
| drop 25% below start | func-upper VSS | 53.2 -> 30.2 mV (43.2%) | met |
| drop below baseline | func-upper VSS | 30.2 vs 39.8 mV | met |
| cells over budget | func-upper | 478 cells over 33.2 mV, worst 35.1 mV at clkbuf_leaf_364_clk_router | MISSED |
| drop 25% below start | aux-zero VDD | 34.8 -> 20.1 mV (42.2%) | met |
| drop below baseline | aux-zero VDD | 20.1 vs 22.4 mV | met |
| drop 25% below start | aux-zero VSS | 33.2 -> 18.9 mV (43.1%) | met |
| drop below baseline | aux-zero VSS | 18.9 vs 24.8 mV | met |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 23.5 mV | met |
| drop 25% below start | aux-upper VDD | 48.0 -> 27.3 mV (43.1%) | met |
| drop below baseline | aux-upper VDD | 27.3 vs 30.9 mV | met |
| drop 25% below start | aux-upper VSS | 48.0 -> 27.1 mV (43.5%) | met |
| drop below baseline | aux-upper VSS | 27.1 vs 36.0 mV | met |
| cells over budget | aux-upper | 0 cells over 33.2 mV, worst 31.9 mV | met |
| timing | hold/aux/FF | WNS 0.0112 -> 0.0116 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | hold/aux/SS | WNS 0.0284 -> 0.0289 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | hold/aux/TT | WNS 0.0176 -> 0.0182 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | hold/func/FF | WNS 0.0112 -> 0.0116 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | hold/func/SS | WNS 0.0284 -> 0.0289 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | hold/func/TT | WNS 0.0176 -> 0.0182 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/aux/FF | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/aux/SS | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/aux/TT | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/func/FF | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/func/SS | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | min_period/func/TT | WNS 0.6930 -> 0.6930 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/aux/FF | WNS 0.0376 -> 0.0375 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/aux/SS | WNS 0.0803 -> 0.0802 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/aux/TT | WNS 0.0541 -> 0.0540 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/func/FF | WNS 0.0376 -> 0.0375 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/func/SS | WNS 0.0803 -> 0.0802 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_hold/func/TT | WNS 0.0541 -> 0.0540 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/aux/FF | WNS 0.2031 -> 0.2027 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/aux/SS | WNS 0.0050 -> 0.0053 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/aux/TT | WNS 0.1413 -> 0.1407 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/func/FF | WNS 0.2031 -> 0.2027 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/func/SS | WNS 0.0050 -> 0.0053 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | output_setup/func/TT | WNS 0.1413 -> 0.1407 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/aux/FF | WNS 0.3595 -> 0.3595 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/aux/SS | WNS 0.3397 -> 0.3397 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/aux/TT | WNS 0.3532 -> 0.3531 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/func/FF | WNS 0.3601 -> 0.3601 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/func/SS | WNS 0.3400 -> 0.3400 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | pulse_width/func/TT | WNS 0.3538 -> 0.3538 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/aux/FF | WNS 0.4755 -> 0.4753 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/aux/SS | WNS 0.2763 -> 0.2760 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/aux/TT | WNS 0.4168 -> 0.4166 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/func/FF | WNS 0.4755 -> 0.4753 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/func/SS | WNS 0.2763 -> 0.2760 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | recovery/func/TT | WNS 0.4168 -> 0.4166 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/aux/FF | WNS 0.0136 -> 0.0134 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/aux/SS | WNS 0.0560 -> 0.0558 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/aux/TT | WNS 0.0271 -> 0.0269 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/func/FF | WNS 0.0136 -> 0.0134 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/func/SS | WNS 0.0560 -> 0.0558 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | removal/func/TT | WNS 0.0271 -> 0.0269 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | setup/aux/FF | WNS 0.2852 -> 0.2851 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | setup/aux/SS | WNS -0.0127 -> -0.0126 ns, TNS -0.0263 -> -0.0254, failing 6 -> 6 | met |
| timing | setup/aux/TT | WNS 0.2142 -> 0.2143 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | setup/func/FF | WNS 0.2852 -> 0.2851 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
| timing | setup/func/SS | WNS -0.0127 -> -0.0126 ns, TNS -0.0263 -> -0.0254, failing 6 -> 6 | met |
| timing | setup/func/TT | WNS 0.2142 -> 0.2143 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |

| proof | cells | status | figures |
| --- | --- | --- | --- |
| model proof 1 | 380 | timing in the model, no database written | model 34.9 -> 28.4 mV |
| model proof 2 | 13 | fixable in the model, no database written | model 33.2 -> 26.9 mV |

unfixable cells listed from judged proofs: none (at most 4)

bars: 67 met, 1 missed
