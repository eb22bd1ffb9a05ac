# =============================================================================
# test_restart.py
# Restart decisions of scripts/restart.py on a small made-up project
# =============================================================================

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "restart.py"
spec = importlib.util.spec_from_file_location("restart", SCRIPT)
restart = importlib.util.module_from_spec(spec)
spec.loader.exec_module(restart)

NETLIST = """module top (a, y);
  (* src = "../../../PLACE/src/top.sv:LINE.3" *)
  input a;
  (* src = "../../../PLACE/src/top.sv:8.3" *)
  output y;
  INVx1_ASAP7_75t_R u0 (.A(a), .Y(y));
endmodule
"""


def netlist(place="one", line="4", cell="INVx1_ASAP7_75t_R"):
    return NETLIST.replace("PLACE", place).replace("LINE", line).replace("INVx1_ASAP7_75t_R", cell)


@pytest.fixture
def flow(tmp_path):
    project = tmp_path / "project"
    results = tmp_path / "results"
    logs = tmp_path / "logs"
    for folder in (project / "src", results, logs):
        folder.mkdir(parents=True)
    (project / "design.json").write_text(json.dumps({"top": "top", "files": ["src/top.sv"], "inc": []}))
    (project / "src" / "top.sv").write_text("// the first comment\nmodule top;\nendmodule\n")
    for _name, _results, inputs in restart.STAGES:
        for entry in inputs:
            if entry != "@design":
                (project / entry).parent.mkdir(parents=True, exist_ok=True)
                (project / entry).write_text(entry + "\n")

    def run(action):
        done = subprocess.run([sys.executable, str(SCRIPT), action, "--project", str(project),
                               "--results", str(results), "--logs", str(logs)],
                              capture_output=True, text=True, check=True)
        return done.stdout

    def stage(name, text=None, sdc="1_synth.sdc"):
        _name, stage_results, _inputs = next(entry for entry in restart.STAGES if entry[0] == name)
        for result in stage_results:
            (results / result).write_text(text if text is not None and result == "1_2_yosys.v" else result)
        if name == "synth":
            (results / "1_synth.sdc").write_text(sdc)
        (logs / (stage_results[0].rsplit(".", 1)[0] + ".log")).write_text(name)
        run("record")

    def full(text):
        for name, _results, _inputs in restart.STAGES:
            stage(name, text)

    return project, results, logs, run, stage, full


def later_results():
    return [result for _name, results, _inputs in restart.STAGES[1:] for result in results]


def test_unchanged_inputs_keep_every_stage_in_order(flow):
    project, results, logs, run, stage, full = flow
    full(netlist())
    assert "every stage's inputs are unchanged" in run("check")
    order = [result for _name, results_, _inputs in restart.STAGES for result in results_]
    times = [(results / result).stat().st_mtime for result in order]
    assert times == sorted(times)


def test_comment_and_checkout_change_keeps_the_later_stages(flow):
    project, results, logs, run, stage, full = flow
    full(netlist())
    (project / "src" / "top.sv").write_text("// another comment\nmodule top;\nendmodule\n")
    output = run("check")
    assert "later stages are held" in output
    assert not (results / "1_2_yosys.v").exists()
    assert not any((results / result).exists() for result in later_results())
    stage("synth", netlist(place="two", line="5"), sdc="derates in another order")
    output = run("check")
    assert "held results and logs stand" in output
    assert "every stage's inputs are unchanged" in output
    assert all((results / result).exists() for result in later_results())
    assert not (results / "held").exists()
    newest_synth = max((results / result).stat().st_mtime for result in restart.STAGES[0][1])
    assert all((results / result).stat().st_mtime > newest_synth for result in later_results())
    assert (logs / "6_1_fill.log").stat().st_mtime > (logs / "1_1_yosys_canonicalize.log").stat().st_mtime


def test_changed_netlist_redoes_the_later_stages(flow):
    project, results, logs, run, stage, full = flow
    full(netlist())
    (project / "src" / "top.sv").write_text("// the first comment\nmodule top;\n  wire w;\nendmodule\n")
    run("check")
    stage("synth", netlist(cell="INVx2_ASAP7_75t_R"))
    output = run("check")
    assert "stage floorplan changed" in output
    assert not any((results / result).exists() for result in later_results())
    assert not (results / "held").exists()
    assert (results / "1_2_yosys.v").exists()


def test_changed_stage_input_redoes_that_stage_on(flow):
    project, results, logs, run, stage, full = flow
    full(netlist())
    (project / "flow/settings/cts.mk").write_text("changed\n")
    assert "inputs of stage cts changed" in run("check")
    assert (results / "3_place.odb").exists()
    assert not (results / "4_cts.odb").exists()
    assert not (results / "6_final.odb").exists()


def test_held_stage_whose_own_input_changed_is_redone(flow):
    project, results, logs, run, stage, full = flow
    full(netlist())
    (project / "src" / "top.sv").write_text("// another comment\nmodule top;\nendmodule\n")
    run("check")
    (project / "flow/settings/route.mk").write_text("changed\n")
    stage("synth", netlist(place="two"))
    output = run("check")
    assert "stage grt changed" in output
    assert (results / "4_cts.odb").exists()
    assert not (results / "5_1_grt.odb").exists()
    assert not (results / "6_final.odb").exists()
