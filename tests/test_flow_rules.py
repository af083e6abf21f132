"""The databases that the layout rules give their OpenROAD sessions, read
from the commands that make -n prints. No stage runs: a recipe line that
names $(MAKE) runs even under -n, so MAKE is set to true."""
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
BAND_RESULTS = "build/ddm_band/results/ihp-sg13g2/ddm_band/base"
BAND_ECO_RESULTS = "build/ddm_band_eco/results/ihp-sg13g2/ddm_band/base"


def dry_run(*targets):
    result = subprocess.run(["make", "-n", "--no-print-directory", "MAKE=true", *targets], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout


def stage_inputs(text):
    return re.findall(r"STAGE_INPUT=(\S+)", text)


def test_partition_eco_reads_whole_run_database():
    text = dry_run(f"{BAND_ECO_RESULTS}/6_final.odb")
    assert stage_inputs(text) == [str(ROOT / BAND_RESULTS / "6_final.odb")]
    # the script reads the extraction beside its input database, which the stamp hashes
    stamp = next(line for line in text.splitlines() if "sha256sum" in line)
    for corner in ("slow", "typ", "fast"):
        assert f"{BAND_RESULTS}/6_final_{corner}.spef" in stamp.split()


def test_chip_eco_reads_whole_run_database():
    text = dry_run("build/phrae_ddm_eco/6_final.odb")
    starts = set(re.findall(r"PHRAE_DDM_ECO_START=(\S+)", text))
    assert starts == {"build/phrae_ddm/6_final"}
    assert stage_inputs(text) == [str(ROOT / BAND_ECO_RESULTS / "6_final.odb")]


def test_every_stage_input_is_a_database():
    text = dry_run(f"{BAND_RESULTS}/6_final.odb", "build/ddm_band/views/ddm_band.lef",
                   f"{BAND_ECO_RESULTS}/6_final.odb", "build/phrae_ddm_eco/6_final.odb")
    inputs = stage_inputs(text)
    # eleven partition stages, its views, the partition ECO and the partition ECO's views
    assert len(inputs) == 14
    for name in inputs:
        assert name.endswith(".odb"), name
        assert pathlib.Path(name).name[0].isdigit(), name
