Written by `python3 -m pdnaugment.bars` from the judged runs under build/signoff/full.

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 35.0 -> 19.6 mV (44.0%) | met |  |
| drop below baseline | func-zero VDD | 19.6 vs 24.1 mV | met |  |
| drop 25% below start | func-zero VSS | 37.9 -> 26.0 mV (31.4%) | met |  |
| drop below baseline | func-zero VSS | 26.0 vs 28.9 mV | met |  |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 29.7 mV | met |  |
| drop 25% below start | func-upper VDD | 48.0 -> 27.2 mV (43.3%) | met |  |
| drop below baseline | func-upper VDD | 27.2 vs 32.7 mV | met |  |
| drop 25% below start | func-upper VSS | 52.7 -> 36.4 mV (30.9%) | met |  |
| drop below baseline | func-upper VSS | 36.4 vs 40.1 mV | met |  |
| cells over budget | func-upper | 6428 cells over 33.2 mV, worst 41.7 mV at hold11023 | MISSED |  |
| drop 25% below start | aux-zero VDD | 34.8 -> 20.1 mV (42.2%) | met |  |
| drop below baseline | aux-zero VDD | 20.1 vs 23.8 mV | met |  |
| drop 25% below start | aux-zero VSS | 32.7 -> 22.4 mV (31.5%) | met |  |
| drop below baseline | aux-zero VSS | 22.4 vs 24.9 mV | met |  |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 26.4 mV | met |  |
| drop 25% below start | aux-upper VDD | 47.8 -> 27.7 mV (42.1%) | met |  |
| drop below baseline | aux-upper VDD | 27.7 vs 32.4 mV | met |  |
| drop 25% below start | aux-upper VSS | 47.6 -> 32.5 mV (31.7%) | met |  |
| drop below baseline | aux-upper VSS | 32.5 vs 36.0 mV | met |  |
| cells over budget | aux-upper | 2755 cells over 33.2 mV, worst 37.3 mV at clkbuf_leaf_367_clk_router | MISSED |  |
| timing | hold/aux/FF | worst 0.008864 -> 0.009681 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.027562 -> 0.02892 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.017669 -> 0.017994 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.008864 -> 0.009681 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.027562 -> 0.02892 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.017669 -> 0.017994 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.043909 -> 0.04436 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.093364 -> 0.092959 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.06241 -> 0.062255 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.043909 -> 0.04436 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.093364 -> 0.092959 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.06241 -> 0.062255 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.16685 -> 0.16708 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst -0.021713 -> -0.021666 ns, TNS -0.03097 -> -0.03087 ns, failing 2 -> 2 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.098676 -> 0.099351 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.16685 -> 0.16708 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst -0.021713 -> -0.021666 ns, TNS -0.03097 -> -0.03087 ns, failing 2 -> 2 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.098676 -> 0.099351 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.37624 -> 0.37614 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.35814 -> 0.35824 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.37031 -> 0.37028 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.37674 -> 0.37666 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.35903 -> 0.35901 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.37104 -> 0.371 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.4699 -> 0.46984 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.27337 -> 0.27327 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/TT | worst 0.40187 -> 0.4018 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.4699 -> 0.46984 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.27337 -> 0.27327 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/TT | worst 0.40187 -> 0.4018 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.019309 -> 0.019348 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.054968 -> 0.055079 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.0302 -> 0.030261 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.019309 -> 0.019348 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.054968 -> 0.055079 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.0302 -> 0.030261 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.25098 -> 0.2508 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.004313 -> -0.004297 ns, TNS -0.008265 -> -0.007409 ns, failing 3 -> 3 | met | every rule holds |
| timing | setup/aux/TT | worst 0.17766 -> 0.17706 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.25098 -> 0.2508 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.004313 -> -0.004297 ns, TNS -0.008264 -> -0.007409 ns, failing 3 -> 3 | met | every rule holds |
| timing | setup/func/TT | worst 0.17766 -> 0.17706 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

| proof | cells | status | figures |
| --- | --- | --- | --- |
| trade1 | 6344 | judged, but not a proof: 48 candidates that need a reroute are not in its database | worst of its cells func-zero 22.9 mV, func-upper 31.9 mV, aux-zero 20.1 mV, aux-upper 28.6 mV |
| model proof 2 | 16 | fixable in the model, no database written | model 33.3 -> 23.6 mV |
| model proof 3 | 196 | timing in the model, no database written | model 35.6 -> 24.6 mV |
| model proof 4 | 2 | timing in the model, no database written | model 33.5 -> 29.3 mV |

unfixable cells listed from judged proofs: none (at most 4)

bars: 66 met, 2 missed
