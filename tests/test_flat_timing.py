"""scripts/flat_timing.tcl in OpenSTA on the netlist and constraints in
tests/cases/flat_timing, judged by scripts/own_verdict.py against the
project's pending list."""
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat_timing"
KEYS = "flat_timing,flat_timing_lane_capture,flat_timing_partition"


@pytest.fixture(scope="module")
def sessions(tmp_path_factory):
    timer = shutil.which("sta") or shutil.which("openroad")
    assert timer, "neither sta nor openroad is on PATH"
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set"
    scripts = tmp_path_factory.mktemp("scripts")
    shutil.copy(ROOT / "scripts" / "flat_timing.tcl", scripts)
    shutil.copy(CASES / "flat_read.tcl", scripts)
    logs = {}
    for case in ("met", "capture_miss", "core_miss", "outside_miss", "partition_miss"):
        environment = dict(os.environ, TIMING_MODE="func", TIMING_CORNER="slow",
                           TIMING_REPORTS=str(scripts / case), TIMING_SDC=str(CASES / f"{case}.sdc"),
                           TIMING_CHIP_NETLIST=str(CASES / "phrae_ddm.v"))
        result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", str(scripts / "flat_timing.tcl")],
                                capture_output=True, text=True, env=environment, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
        logs[case] = scripts / f"{case}.log"
        logs[case].write_text(result.stdout)
    return logs


# phrae_ddm-eco is the released layout, where only the lane capture is
# pending; phrae_ddm is the whole run before the ECOs, whose partitions miss
def verdict(log, layout="phrae_ddm-eco"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "own_verdict.py"), "--pending",
                           str(ROOT / "signoff" / "pending"), "--keys", KEYS, "--layout", layout, str(log)],
                          capture_output=True, text=True)


def keyed(log):
    return [line for line in log.read_text().splitlines() if re.match(r"(pass|FAIL) ", line)]


def test_every_verdict_states_its_key(sessions):
    for log in sessions.values():
        lines = keyed(log)
        assert len(lines) == 10
        assert all(re.match(r"(pass|FAIL)  flat_timing(_lane_capture|_partition)?: flat func slow ", line)
                   for line in lines)
        capture = [line for line in lines if " capture: " in line]
        assert len(capture) == 2 and all("flat_timing_lane_capture: " in line for line in capture)
        partitions = [line for line in lines if " core_clk partitions: " in line]
        assert len(partitions) == 2 and all("flat_timing_partition: " in line for line in partitions)


def test_capture_miss_alone_is_open(sessions):
    assert "FAIL  flat_timing_lane_capture: flat func slow setup adc_clk0 capture" in sessions["capture_miss"].read_text()
    result = verdict(sessions["capture_miss"])
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "own checks OPEN"


def test_core_clock_miss_fails(sessions):
    assert "FAIL  flat_timing: flat func slow setup core_clk" in sessions["core_miss"].read_text()
    result = verdict(sessions["core_miss"])
    assert result.returncode == 1
    assert "FAIL  flat_timing: 1 of 6 verdicts fail, and the key is not pending" in result.stdout


def test_endpoint_outside_the_clock_groups_fails(sessions):
    text = sessions["outside_miss"].read_text()
    assert "FAIL  flat_timing: flat func slow setup outside the clock groups: 1 violating endpoints judged in no group (result)" in text
    assert verdict(sessions["outside_miss"]).returncode == 1


def test_met_capture_leaves_its_pending_row_standing_alone(sessions):
    result = verdict(sessions["met"])
    assert result.returncode == 1
    assert "FAIL  flat_timing_lane_capture: all 2 verdicts pass" in result.stdout


def test_partition_miss_is_open_on_the_whole_run_alone(sessions):
    text = sessions["partition_miss"].read_text()
    assert "FAIL  flat_timing_partition: flat func slow setup core_clk partitions: WNS -0.098 ns" in text
    assert "pass  flat_timing: flat func slow setup core_clk: WNS 0.150 ns" in text
    result = verdict(sessions["partition_miss"], layout="phrae_ddm")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "own checks OPEN"
    result = verdict(sessions["partition_miss"])
    assert result.returncode == 1
    assert "FAIL  flat_timing_partition: 1 of 2 verdicts fail, and the key is not pending" in result.stdout


def test_core_clock_miss_fails_on_the_whole_run(sessions):
    result = verdict(sessions["core_miss"], layout="phrae_ddm")
    assert result.returncode == 1
    assert "FAIL  flat_timing: 1 of 6 verdicts fail, and the key is not pending" in result.stdout


def test_whole_run_row_must_go_when_the_partitions_meet(sessions):
    result = verdict(sessions["capture_miss"], layout="phrae_ddm")
    assert result.returncode == 1
    assert "FAIL  flat_timing_partition: all 2 verdicts pass on phrae_ddm, so its row in" in result.stdout
