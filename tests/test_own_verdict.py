"""scripts/own_verdict.py on the logs in tests/cases/own_verdict, against
that folder's pending list and the project's own."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "own_verdict.py"
CASES = ROOT / "tests" / "cases" / "own_verdict"
FLAT_KEYS = "flat_timing,flat_timing_lane_capture"
LANE_KEYS = "lane_report,lane_report_capture"


def run(keys, *logs, pending=CASES / "pending", layout="phrae_ddm-eco"):
    return subprocess.run([sys.executable, str(SCRIPT), "--pending", str(pending), "--keys", keys,
                           "--layout", layout, *(str(CASES / log) for log in logs)], capture_output=True, text=True)


def lines(result):
    return result.stdout.splitlines()


def test_pending_capture_miss_is_open():
    result = run(FLAT_KEYS, "flat_open.log")
    assert result.returncode == 0, result.stdout
    assert "pass  flat_timing: all 6 verdicts pass" in lines(result)
    assert lines(result)[1].startswith("open  flat_timing_lane_capture: 2 of 2 verdicts fail, pending: ")
    assert lines(result)[-1] == "own checks OPEN"


def test_core_clock_miss_fails():
    result = run(FLAT_KEYS, "flat_core_miss.log")
    assert result.returncode == 1
    assert "FAIL  flat_timing: 1 of 6 verdicts fail, and the key is not pending" in lines(result)
    assert lines(result)[-1] == "own checks FAIL"


def test_core_clock_miss_fails_beside_a_clean_session():
    result = run(FLAT_KEYS, "flat_open.log", "flat_core_miss.log")
    assert result.returncode == 1
    assert "FAIL  flat_timing: 1 of 12 verdicts fail, and the key is not pending" in lines(result)


def test_pending_row_with_nothing_failing_fails():
    result = run(FLAT_KEYS, "flat_met.log")
    assert result.returncode == 1
    assert "FAIL  flat_timing_lane_capture: all 2 verdicts pass on phrae_ddm-eco, so its row in" in result.stdout
    assert "pass  flat_timing: all 6 verdicts pass" in lines(result)


def test_key_without_verdict_fails():
    result = run(FLAT_KEYS, "lane_report.log")
    assert result.returncode == 1
    assert "FAIL  flat_timing: no verdict" in lines(result)


def test_pending_row_under_which_everything_passes_fails():
    result = run(LANE_KEYS, "lane_slow.log", "lane_report.log", pending=CASES / "pending_lane_met")
    assert result.returncode == 1
    assert "FAIL  lane_report: all 5 verdicts pass on phrae_ddm-eco, so its row in" in result.stdout


def test_unparsed_verdict_fails():
    result = run(FLAT_KEYS, "flat_unparsed.log")
    assert result.returncode == 1
    assert any("verdict not understood: pass  flat func slow setup core_clk" in line for line in lines(result))


def test_unknown_key_fails():
    result = run(FLAT_KEYS, "flat_unknown_key.log")
    assert result.returncode == 1
    assert any("key flat_timing_core is not judged here" in line for line in lines(result))


def test_no_verdict_fails():
    result = run(FLAT_KEYS, "flat_no_verdict.log")
    assert result.returncode == 1
    assert any(line.endswith("flat_no_verdict.log: no verdict") for line in lines(result))
    assert "FAIL  flat_timing: no verdict" in lines(result)


def test_stopped_session_fails_beside_a_full_one():
    result = run(FLAT_KEYS, "flat_open.log", "flat_stopped.log")
    assert result.returncode == 1
    assert any("verdict not understood: FAIL  cannot read" in line for line in lines(result))


def test_missing_log_fails():
    result = run(FLAT_KEYS, "flat_open.log", "absent.log")
    assert result.returncode == 1
    assert any("cannot read" in line and "absent.log" in line for line in lines(result))


def test_unreadable_pending_fails():
    assert run(FLAT_KEYS, "flat_open.log", pending=CASES / "absent").returncode == 2
    result = run(FLAT_KEYS, "flat_open.log", pending=CASES / "pending_no_reason")
    assert result.returncode == 2
    assert "row without a reason" in result.stdout


def test_lane_capture_pending_skew_gating():
    result = run(LANE_KEYS, "lane_slow.log", "lane_report.log")
    assert result.returncode == 0, result.stdout
    assert "pass  lane_report: all 5 verdicts pass" in lines(result)
    result = run(LANE_KEYS, "lane_slow.log", "lane_skew_miss.log")
    assert result.returncode == 1
    assert "FAIL  lane_report: 1 of 5 verdicts fail, and the key is not pending" in lines(result)


def test_project_pending_list_agrees():
    pending = ROOT / "signoff" / "pending"
    assert run(FLAT_KEYS, "flat_open.log", pending=pending).returncode == 0
    assert run(FLAT_KEYS, "flat_core_miss.log", pending=pending).returncode == 1
    assert run(LANE_KEYS, "lane_slow.log", "lane_report.log", pending=pending).returncode == 0
    assert run(LANE_KEYS, "lane_slow.log", "lane_skew_miss.log", pending=pending).returncode == 1
    # the whole run before the ECOs has a row of its own for lane 0's skew
    # (phrae_ddm/lane_report), which stands for no other layout and must see a miss
    assert run(LANE_KEYS, "lane_slow.log", "lane_skew_miss.log", pending=pending, layout="phrae_ddm").returncode == 0
    assert run(LANE_KEYS, "lane_slow.log", "lane_report.log", pending=pending, layout="phrae_ddm").returncode == 1
    assert run(FLAT_KEYS, "flat_core_miss.log", pending=pending, layout="phrae_ddm").returncode == 1


def test_layout_row_applies_to_its_layout_alone():
    scoped = CASES / "pending_layout"
    result = run(FLAT_KEYS, "flat_core_miss.log", pending=scoped, layout="phrae_ddm")
    assert result.returncode == 0, result.stdout
    assert lines(result)[-2].startswith("open  flat_timing_lane_capture: ")
    assert any(line.startswith("open  flat_timing: 1 of 6 verdicts fail, pending: whole run") for line in lines(result))
    result = run(FLAT_KEYS, "flat_core_miss.log", pending=scoped, layout="phrae_ddm-eco")
    assert result.returncode == 1
    assert "FAIL  flat_timing: 1 of 6 verdicts fail, and the key is not pending" in lines(result)
    result = run(FLAT_KEYS, "flat_open.log", pending=scoped, layout="phrae_ddm-eco")
    assert result.returncode == 0, result.stdout
    assert "pass  flat_timing: all 6 verdicts pass" in lines(result)
    result = run(FLAT_KEYS, "flat_open.log", pending=scoped, layout="phrae_ddm")
    assert result.returncode == 1
    assert "FAIL  flat_timing: all 6 verdicts pass on phrae_ddm, so its row in" in result.stdout


def test_second_row_for_a_key_fails():
    result = run(FLAT_KEYS, "flat_core_miss.log", pending=CASES / "pending_layout_twice", layout="phrae_ddm")
    assert result.returncode == 2
    assert "a second row for flat_timing on phrae_ddm" in result.stdout


def test_layout_name_not_understood_fails():
    result = run(FLAT_KEYS, "flat_open.log", layout="phrae ddm")
    assert result.returncode == 2
    assert "layout not understood" in result.stdout
