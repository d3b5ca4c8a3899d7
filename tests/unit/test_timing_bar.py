import json

import pytest

from pdnaugment import bars

SIDES = {"setup": ("max", "setup", "0"), "hold": ("min", "hold", "0"), "output_setup": ("max", "output setup", "1")}


def judged_timing(folder, ends, periods=(), text=None):
    """A timing run as signoff writes it for mode func at SS: report.json's slack items and the timer facts beside
    them. ends is {kind: {endpoint: slack ns}}, periods the rows of min_period.rpt."""
    place = folder / "timing" / "func" / "SS"
    place.mkdir(parents=True)
    rows, items = [], []
    for kind, slacks in ends.items():
        side, role, port = SIDES[kind]
        rows += [f"slack\t{side}\t{role}\t{port}\t{slack:.6f}\t{pin}\tlaunch/Q" for pin, slack in slacks.items()]
        worst, pin = min((slack, pin) for pin, slack in slacks.items())
        missing = {pin: slack for pin, slack in slacks.items() if slack < 0}
        total = f"; {len(missing)} of {len(slacks)} endpoints miss, by {-sum(missing.values()):.4g} ns in all" if missing else ""
        items.append({"name": f"{kind}/func/SS", "status": "fail" if missing else "pass",
                      "text": text or f"{worst:.5g} ns (at least 0), launch/Q to {pin}{total}"})
    (place / "sta.tsv").write_text("\n".join(rows + ["worst\tmax\t0.0", "end"]) + "\n")
    (place / "min_period.rpt").write_text("".join(f"{pin} 0.850000 {need:.6f} {0.85 - need:.6f} "
                                                  f"({'MET' if need <= 0.85 else 'VIOLATED'})\n" for pin, need in periods))
    (place / "max_skew.rpt").write_text("")
    if periods:
        need, pin = max((need, pin) for pin, need in periods)
        missing = [0.85 - value for _, value in periods if value > 0.85]
        total = f"; {len(missing)} of {len(periods)} endpoints miss, by {-sum(missing):.4g} ns in all" if missing else ""
        items.append({"name": "min_period/func/SS", "status": "pass", "text": f"{0.85 - need:.5g} ns (at least 0), {pin}{total}"})
    (folder / "report.json").write_text(json.dumps({"checks": {"slack": {"items": items}}}))
    return folder


def verdict(tmp_path, start, output, **extra):
    """The timing row of setup, hold or min_period in func at SS, judged on two written runs."""
    before = judged_timing(tmp_path / "start", start, extra.get("start_periods", ()))
    after = judged_timing(tmp_path / "output", output, extra.get("output_periods", ()))
    rows = {row[1]: row for row in bars.judge([], 33.0, (), before, after)}
    return rows[f"{extra.get('kind', 'setup')}/func/SS"]


def test_unchanged_timing_meets_every_rule(tmp_path):
    ends = {"setup": {"a/D": -0.012, "b/D": -0.004, "c/D": 0.2}, "hold": {"a/D": 0.011, "b/D": 0.03}}
    row = verdict(tmp_path, ends, ends)
    assert row[3] and row[4] == "every rule holds"


def test_newly_failing_hold_endpoint_of_a_tenth_of_a_picosecond_misses(tmp_path):
    # b crosses zero by 0.1 ps while a recovers: the count, WNS and TNS all stay or improve
    start = {"hold": {"a/D": -0.0002, "b/D": 0.00005, "c/D": 0.03}}
    output = {"hold": {"a/D": 0.0001, "b/D": -0.0001, "c/D": 0.03}}
    row = verdict(tmp_path, start, output, kind="hold")
    assert not row[3]
    assert row[4] == "newly failing endpoint"
    assert "newly failing b/D -0.000100" in row[2]


def test_worst_slack_half_a_picosecond_worse_misses(tmp_path):
    start = {"setup": {"a/D": -0.0100, "b/D": -0.0050, "c/D": 0.1}}
    output = {"setup": {"a/D": -0.0105, "b/D": -0.0040, "c/D": 0.1}}
    row = verdict(tmp_path, start, output)
    assert not row[3] and row[4] == "WNS"


def test_total_negative_slack_half_a_picosecond_worse_misses(tmp_path):
    start = {"setup": {"a/D": -0.0100, "b/D": -0.0050, "c/D": 0.1}}
    output = {"setup": {"a/D": -0.0095, "b/D": -0.0060, "c/D": 0.1}}
    row = verdict(tmp_path, start, output)
    assert not row[3] and row[4] == "TNS"


def test_one_more_failing_endpoint_misses(tmp_path):
    start = {"setup": {"a/D": -0.0100, "b/D": 0.0004, "c/D": 0.1}}
    output = {"setup": {"a/D": -0.0099, "b/D": -0.0001, "c/D": 0.1}}
    row = verdict(tmp_path, start, output)
    assert not row[3]
    assert row[4] == "newly failing endpoint, failing count"


def test_positive_worst_slack_may_fall_by_less_than_a_picosecond(tmp_path):
    row = verdict(tmp_path, {"setup": {"a/D": 0.0120}}, {"setup": {"a/D": 0.0115}})
    assert row[3]
    row = verdict(tmp_path / "more", {"setup": {"a/D": 0.0120}}, {"setup": {"a/D": 0.0108}})
    assert not row[3] and row[4] == "worst slack less 1 ps"


def test_newly_failing_min_period_pin_is_read_from_its_report(tmp_path):
    row = verdict(tmp_path, {"setup": {"a/D": 0.1}}, {"setup": {"a/D": 0.1}}, kind="min_period",
                  start_periods=[("r1/CLK", 0.80), ("r2/CLK", 0.84)], output_periods=[("r1/CLK", 0.80), ("r2/CLK", 0.8501)])
    assert not row[3] and row[4].startswith("newly failing endpoint") and "r2/CLK" in row[2]


def test_facts_that_disagree_with_the_item_are_an_error(tmp_path):
    folder = judged_timing(tmp_path / "start", {"setup": {"a/D": -0.01, "b/D": -0.02}})
    facts = folder / "timing" / "func" / "SS" / "sta.tsv"
    facts.write_text("".join(line + "\n" for line in facts.read_text().splitlines() if "b/D" not in line))
    with pytest.raises(bars.JudgeError, match="counts 2 failing endpoints"):
        bars.slack_items(folder)
    facts.unlink()
    with pytest.raises(bars.JudgeError, match="no timing/func/SS/sta.tsv"):
        bars.slack_items(folder)


def test_unreadable_report_line_is_an_error(tmp_path):
    folder = judged_timing(tmp_path / "start", {"setup": {"a/D": 0.1}})
    (folder / "timing" / "func" / "SS" / "max_skew.rpt").write_text("r1/CLK skew 0.01 unknown\n")
    with pytest.raises(bars.JudgeError, match="cannot read"):
        bars.slack_items(folder)


def test_unreadable_item_misses(tmp_path):
    before = judged_timing(tmp_path / "start", {"setup": {"a/D": 0.1}})
    after = judged_timing(tmp_path / "output", {"setup": {"a/D": 0.1}}, text="no path is timed")
    rows = {row[1]: row for row in bars.judge([], 33.0, (), before, after)}
    assert not rows["setup/func/SS"][3] and rows["setup/func/SS"][4] == "unreadable item"


def test_table_names_the_rule_that_decided(tmp_path, capsys):
    start = judged_timing(tmp_path / "start", {"setup": {"a/D": -0.0100, "b/D": -0.0050}})
    output = judged_timing(tmp_path / "output", {"setup": {"a/D": -0.0105, "b/D": -0.0040}})
    variants = []
    for name in ("start", "base", "out"):
        folder = tmp_path / f"ir-{name}"
        folder.mkdir()
        (folder / "report.json").write_text(json.dumps({"checks": {"ir": {"items": [
            {"name": "drop/VDD", "text": f"{ {'start': 40.0, 'base': 35.0, 'out': 20.0}[name]} mV at x"}]}}}))
        (folder / "power").mkdir()
        (folder / "power" / "instances.tsv").write_text("instance\tcell\nu1\tNAND2x1_ASAP7_75t_R\n")
        (folder / "ir").mkdir()
        (folder / "ir" / "VDD.voltage.csv").write_text("Instance,Voltage\nu1,0.690\n")
        (folder / "ir" / "VSS.voltage.csv").write_text("Instance,Voltage\nu1,0.0\n")
        variants.append(str(folder))
    status = bars.main(["--variant", "func-zero:" + ":".join(variants), "--budget-mv", "33", "--timing", str(start), str(output)])
    printed = capsys.readouterr().out
    assert status == 1
    assert "| bar | where | figures | verdict | decided by |" in printed
    assert "| timing | setup/func/SS | worst -0.01 -> -0.0105 ns" in printed and "| MISSED | WNS |" in printed


def test_timing_alone_can_be_judged_again(tmp_path, capsys):
    start = judged_timing(tmp_path / "start", {"hold": {"a/D": -0.0002, "b/D": 0.00005}})
    output = judged_timing(tmp_path / "output", {"hold": {"a/D": 0.0001, "b/D": -0.0001}})
    assert bars.main(["--budget-mv", "33", "--timing", str(start), str(output)]) == 1
    assert "| MISSED | newly failing endpoint |" in capsys.readouterr().out
    assert bars.main(["--budget-mv", "33"]) == 2
