import json
import re
import shutil

import pytest

from conftest import gcd_run, pdnaugment, sha256, tree_state, write_run

MARKER = "left here before the run\n"

# Input checks come before any analysis, so a refusal that takes longer than this has done work first.
TIMEOUT = 60


def set_key(section, key, value):
    def edit(data):
        data[section][key] = value
    return edit


def without_key(section, key):
    def edit(data):
        del data[section][key]
    return edit


def mode_activity(name, value):
    def edit(data):
        for mode in data["mode"]:
            if mode["name"] == name:
                if value is None:
                    del mode["activity"]
                else:
                    mode["activity"] = value
    return edit


def memory_file(text):
    def edit(data):
        data["memory"]["currents"] = "inputs/bad_currents.csv"
        data["_files"] = {"inputs/bad_currents.csv": text}
    return edit


def spef_naming(net):
    def edit(data):
        data["_spef_rename"] = net
    return edit


def odb_file(key):
    def edit(data):
        data["_odb"] = key
    return edit


# case: (edit of the valid run file, words of which the error line must hold one)
CASES = {
    "unknown_key": (set_key("limits", "colour", 3), ["colour"]),
    "unknown_section": (lambda data: data.update(extras={"a": 1}), ["extras"]),
    "missing_odb": (set_key("design", "odb", "inputs/absent.odb"), ["absent.odb"]),
    "mode_activity_missing_file": (mode_activity("aux", "inputs/absent.vcd"), ["aux", "absent.vcd"]),
    "mode_without_activity_key": (mode_activity("aux", None), ["aux", "activity"]),
    "mode_activity_wrong_scope": (lambda data: data["mode"][1].update(scope="tb/nowhere"), ["tb/nowhere", "scope"]),
    "memory_header": (memory_file("cell,zero,upper\n"), ["header", "master,zero_ma,upper_ma"]),
    "memory_value": (memory_file("master,zero_ma,upper_ma\nfakeram7_256x32,zero,4.0\n"), ["line 2", ":2"]),
    "memory_negative": (memory_file("master,zero_ma,upper_ma\nfakeram7_256x32,-1.0,4.0\n"), ["line 2", ":2"]),
    "layer_m2": (set_key("layers", "allowed", ["M2", "M5"]), ["M2"]),
    "layer_m8": (set_key("layers", "allowed", ["M5", "M8"]), ["M8"]),
    "odb_not_routed": (odb_file("placed"), ["rout"]),
    "foreign_technology": (odb_file("foreign"), ["ASAP7", "asap7", "technology", "layer"]),
    "spef_unknown_net": (spef_naming("phantom_net_7"), ["phantom_net_7"]),
    "protect_unknown_net": (set_key("protect", "nets", ["phantom_net_9"]), ["phantom_net_9"]),
}


def prepare(gcd, folder, edit):
    data = gcd_run(gcd, folder)
    edit(data)
    for relative, text in data.pop("_files", {}).items():
        (folder / relative).write_text(text)
    if "_odb" in data:
        shutil.copy(gcd[data.pop("_odb")], folder / "inputs" / "6_final.odb")
    if "_spef_rename" in data:
        spef = folder / "inputs" / "6_final.spef"
        text = spef.read_text()
        first = re.search(r"^\*1 (\S+)$", text, re.M)
        assert first, "the gcd SPEF has no name map"
        spef.write_text(text.replace(first.group(0), f"*1 {data.pop('_spef_rename')}", 1))
    # the output folder exists with one file, which must stay as it is
    output = folder / "out"
    output.mkdir()
    (output / "marker.txt").write_text(MARKER)
    return write_run(folder, data)


def assert_refused(result, words, folder, before_output, before_odb):
    assert result.code == 2, result
    lines = [line for line in result.err.splitlines() if line.strip()]
    assert len(lines) == 1, f"standard error must hold one line\n{result}"
    assert lines[0].startswith("pdnaugment: error:"), result
    assert "Traceback" not in result.out + result.err, result
    assert any(word in lines[0] for word in words), f"the error line names none of {words}: {lines[0]}"
    assert tree_state(folder / "out") == before_output, "the output folder changed"
    odb = folder / "inputs" / "6_final.odb"
    assert sha256(odb) == before_odb, "the input database was written"


@pytest.mark.parametrize("case", sorted(CASES))
def test_bad_input_is_refused(gcd, scratch, case):
    edit, words = CASES[case]
    runfile = prepare(gcd, scratch, edit)
    before_output = tree_state(scratch / "out")
    before_odb = sha256(scratch / "inputs" / "6_final.odb")
    result = pdnaugment("analyse", runfile, timeout=TIMEOUT)
    assert_refused(result, words, scratch, before_output, before_odb)


@pytest.mark.parametrize("command", ["run", "analyse"])
def test_unknown_key_refused_by_every_command(gcd, scratch, command):
    runfile = prepare(gcd, scratch, set_key("timing", "guard_ps", 10))
    before = tree_state(scratch / "out")
    result = pdnaugment(command, runfile, timeout=TIMEOUT)
    assert_refused(result, ["guard_ps"], scratch, before, sha256(scratch / "inputs" / "6_final.odb"))


@pytest.mark.parametrize("command", ["run", "analyse"])
def test_run_file_without_level_above_share_is_refused(gcd, scratch, command):
    # the share has no default, as it is worked for each block from its own feed and power
    runfile = prepare(gcd, scratch, without_key("supply", "level_above_mv"))
    assert "level_above_mv" not in runfile.read_text()
    before_folder, before_output = tree_state(scratch), tree_state(scratch / "out")
    before_odb = sha256(scratch / "inputs" / "6_final.odb")
    result = pdnaugment(command, runfile, timeout=TIMEOUT)
    assert_refused(result, ["level_above_mv"], scratch, before_output, before_odb)
    assert tree_state(scratch) == before_folder, "the run file's folder changed"


@pytest.mark.parametrize("command", ["run", "analyse"])
def test_unknown_timing_corner_is_refused(gcd, scratch, command):
    # slow stays valid, so only the unknown name can be the cause
    runfile = prepare(gcd, scratch, set_key("timing", "corners", ["slow", "worst"]))
    assert 'corners = ["slow", "worst"]' in runfile.read_text()
    before_folder, before_output = tree_state(scratch), tree_state(scratch / "out")
    before_odb = sha256(scratch / "inputs" / "6_final.odb")
    result = pdnaugment(command, runfile, timeout=TIMEOUT)
    assert_refused(result, ["corners"], scratch, before_output, before_odb)
    assert tree_state(scratch) == before_folder, "the run file's folder changed"


def test_replay_refuses_a_change_list_of_another_input(gcd, scratch):
    runfile = prepare(gcd, scratch, lambda data: None)
    changes = scratch / "changes.jsonl"
    head = {"type": "header", "format": 1, "dbu": 1000, "input_sha256": "f" * 64, "lef_sha256": {},
            "run_sha256": sha256(runfile), "budget_mv": 35.0, "tool": "test"}
    strap = {"type": "strap", "id": "s1", "candidate": "c1", "net": "VDD", "layer": "M7", "box": [1000, 1000, 1032, 5000]}
    changes.write_text(json.dumps(head) + "\n" + json.dumps(strap) + "\n")
    replayed = scratch / "replayed"
    before_output, before_replayed = tree_state(scratch / "out"), tree_state(replayed)
    result = pdnaugment("replay", runfile, "--changes", changes, "--out", replayed, timeout=TIMEOUT)
    assert_refused(result, ["sha256", "hash", "input", "LEF", "lef", "match"], scratch, before_output,
                   sha256(scratch / "inputs" / "6_final.odb"))
    assert tree_state(replayed) == before_replayed, "replay wrote its output folder"


def test_replay_refuses_an_unreadable_change_list(gcd, scratch):
    runfile = prepare(gcd, scratch, lambda data: None)
    changes = scratch / "changes.jsonl"
    changes.write_text("{not json\n")
    replayed = scratch / "replayed"
    before = tree_state(scratch / "out")
    result = pdnaugment("replay", runfile, "--changes", changes, "--out", replayed, timeout=TIMEOUT)
    assert_refused(result, ["changes.jsonl", "line 1", "JSON", "json"], scratch, before,
                   sha256(scratch / "inputs" / "6_final.odb"))
    assert not replayed.exists()


def test_valid_run_file_is_accepted(gcd, scratch):
    from pdnaugment import runfile

    path = prepare(gcd, scratch, lambda data: None)
    run = runfile.load(path)
    assert run.odb == (scratch / "inputs" / "6_final.odb").resolve()
    assert [mode.name for mode in run.modes] == ["func", "aux"]
    # a block without macros still has both memory cases, so two modes give four scenarios
    assert run.scenarios == ["func-zero", "func-upper", "aux-zero", "aux-upper"]
    assert run.block_budget_mv == pytest.approx(35.0 - 1.1)
