Written by `python3 -m pdnaugment.bars --budget-mv 33.2 --timing START-checks BASELINE-checks` from the judged runs under build/signoff/full (the start and the owner's baseline of the full router).

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| timing | hold/aux/FF | worst 0.011197 -> 0.011567 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.028375 -> 0.029073 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.017606 -> 0.017978 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.011197 -> 0.011567 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.028375 -> 0.029073 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.017606 -> 0.017978 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.037564 -> 0.037842 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.080331 -> 0.080908 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.054102 -> 0.053387 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.037564 -> 0.037842 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.080331 -> 0.080908 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.054102 -> 0.053387 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.20308 -> 0.20257 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst 0.005049 -> 0.005632 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.14128 -> 0.14042 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.20308 -> 0.20257 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst 0.005049 -> 0.005632 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.14128 -> 0.14042 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.35955 -> 0.35949 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.33969 -> 0.33981 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.35318 -> 0.35312 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.36011 -> 0.3601 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.34002 -> 0.34008 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.35382 -> 0.35381 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.47551 -> 0.47502 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.2763 -> 0.275 ns, TNS 0 -> 0 ns, failing 0 -> 0 | MISSED | worst slack less 1 ps |
| timing | recovery/aux/TT | worst 0.41685 -> 0.41626 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.47551 -> 0.47502 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.2763 -> 0.275 ns, TNS 0 -> 0 ns, failing 0 -> 0 | MISSED | worst slack less 1 ps |
| timing | recovery/func/TT | worst 0.41685 -> 0.41626 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.013559 -> 0.013455 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.055963 -> 0.055853 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.0271 -> 0.027005 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.013559 -> 0.013455 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.055963 -> 0.055853 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.0271 -> 0.027005 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.28521 -> 0.28493 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.012657 -> -0.013103 ns, TNS -0.02628 -> -0.02667 ns, failing 6 -> 6 | MISSED | WNS, TNS |
| timing | setup/aux/TT | worst 0.21416 -> 0.21355 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.28521 -> 0.28493 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.012657 -> -0.013103 ns, TNS -0.02628 -> -0.02667 ns, failing 6 -> 6 | MISSED | WNS, TNS |
| timing | setup/func/TT | worst 0.21416 -> 0.21355 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

no proof index given, so no cell is listed unfixable

bars: 44 met, 4 missed
