import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "sleep_power.py"

NETLIST = """module ldpc_top (clk, rx_abort, sleep_req, q);
 input clk;
 output rx_abort;
 output sleep_req;
 output [1:0] q;

 wire n1;

 INVx1_ASAP7_75t_R u_inv (.A(clk),
    .Y(n1));
 fakeram \\u_mem.u_macro  (.ck(n1),
    .d({q[1],
    q[0]}),
    .tie(1'b0));
 ldpc_engine u_engine0 (.ck(clk));
endmodule
module ldpc_engine (ck);
 input ck;

 wire m;

 BUFx2_ASAP7_75t_R u_buf (.A(ck),
    .Y(m));
endmodule
"""

HEADER = """$timescale 1 ps $end
$scope module ldpc_top_tb $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 1 " rx_abort $end
$var wire 1 # sleep_req $end
$var wire 1 $ n1 $end
$var wire 2 % q [1:0] $end
$scope module u_engine0 $end
$var wire 1 ! ck $end
$var wire 1 & m $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
"""


def dump(abort_rise=1010, sleep_rise=1010, sleep_fall=5010, abort_fall=None, end=6000, n1_unknown=False):
    changes = {}
    for time in range(0, end + 1, 500):
        clock = "1" if (time // 500) % 2 else "0"
        changes.setdefault(time, []).append(clock + "!")
        inverse = "x" if n1_unknown and time >= 2000 and clock == "1" else ("0" if clock == "1" else "1")
        changes[time].append(inverse + "$")
        changes[time].append(clock + "&")
    changes[0] += ['0"', "0#", "b0 %"]
    for time, value in ((abort_rise, '1"'), (sleep_rise, "1#"), (sleep_fall, "0#"), (abort_fall, '0"')):
        if time is not None:
            changes.setdefault(time, []).append(value)
    changes.setdefault(3000, []).append("b11 %")
    body = "".join(f"#{time}\n" + "\n".join(values) + "\n" for time, values in sorted(changes.items()))
    return HEADER + body


def log(events=((1.010, "1", "1"), (5.010, "1", "0")), verdict="BENCH PASS"):
    lines = [f"port event at {time:.3f} ns: rx_abort {abort} sleep_req {sleep}" for time, abort, sleep in events]
    return "\n".join(lines + [verdict]) + "\n"


def activity(tmp_path, vcd_text, log_text=None, extra=()):
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "sleep.vcd").write_text(vcd_text)
    (tmp_path / "simulation.log").write_text(log() if log_text is None else log_text)
    return subprocess.run([sys.executable, str(SCRIPT), "activity", "--vcd", str(tmp_path / "sleep.vcd"),
                           "--log", str(tmp_path / "simulation.log"), "--netlists", str(tmp_path / "top.v"),
                           "--saif", str(tmp_path / "activity.saif"), "--window", str(tmp_path / "window.json"),
                           *extra], capture_output=True, text=True)


# WINDOW AND ACTIVITY
def test_window_and_pin_activity(tmp_path):
    result = activity(tmp_path, dump())
    assert result.returncode == 0, result.stderr
    window = json.loads((tmp_path / "window.json").read_text())
    assert (window["start_ns"], window["end_ns"], window["duration_ns"]) == (1.01, 5.01, 4.0)
    saif = (tmp_path / "activity.saif").read_text()
    assert "(DURATION 4000)" in saif
    assert "(A (T0 2000) (T1 2000) (TX 0) (TC 8))" in saif
    assert "(INSTANCE u_mem\\.u_macro" in saif
    assert "(d\\[1\\] (T0 1990) (T1 2010) (TX 0) (TC 1))" in saif
    assert "(d\\[0\\] (T0 1990) (T1 2010) (TX 0) (TC 1))" in saif
    assert "tie" not in saif
    engine = saif[saif.index("(INSTANCE u_engine0"):]
    assert "(INSTANCE u_buf" in engine and "(A (T0 2000) (T1 2000) (TX 0) (TC 8))" in engine
    ports = saif[saif.index("(INSTANCE dut"):saif.index("(INSTANCE u_inv")]
    assert "(clk (T0 2000) (T1 2000) (TX 0) (TC 8))" in ports
    assert "(rx_abort (T0 0) (T1 4000) (TX 0) (TC 0))" in ports
    assert "(sleep_req (T0 0) (T1 4000) (TX 0) (TC 1))" in ports
    assert window["pins_written"] == 12 and window["pins_on_constants"] == 1


# BAD INPUTS
@pytest.mark.parametrize("vcd, message", [
    (dump(abort_rise=None, sleep_rise=None, sleep_fall=None), "no rise of rx_abort"),
    (dump(sleep_fall=None), "no NAV end"),
    (dump(end=4000, sleep_fall=None), "no NAV end"),
    (dump(abort_fall=5010), "not at the NAV end"),
    (dump(sleep_rise=None, sleep_fall=None), "no sleep follows the abort"),
    (dump(abort_fall=3010, sleep_fall=None), "rx_abort falls at 3.010 ns"),
    (HEADER.replace("$enddefinitions $end\n", ""), "no \\$enddefinitions"),
])
def test_bad_dump_is_rejected(tmp_path, vcd, message):
    result = activity(tmp_path, vcd)
    assert result.returncode != 0
    assert message.replace("\\", "") in result.stderr
    assert not (tmp_path / "activity.saif").exists()


@pytest.mark.parametrize("log_text, message", [
    (log(verdict="BENCH FAIL 1 errors"), "does not end with BENCH PASS"),
    (log(verdict=""), "does not end with BENCH PASS"),
    (log(events=((1.010, "1", "1"), (7.000, "1", "0"))), "is not among the port events"),
])
def test_bad_log_is_rejected(tmp_path, log_text, message):
    result = activity(tmp_path, dump(), log_text)
    assert result.returncode != 0 and message in result.stderr


def test_unknown_toggles_over_the_limit(tmp_path):
    result = activity(tmp_path, dump(n1_unknown=True))
    assert result.returncode != 0 and "toggle to or from unknown" in result.stderr
    assert activity(tmp_path, dump(n1_unknown=True), extra=("--max-unknown-share", "50")).returncode == 0


# REPORT
POWER_LOG = """annotation saif {annotated}
annotation unannotated {unannotated}
Group                    Internal    Switching      Leakage        Total
Sequential           1.0e-03 0 0 1.0e-03  10%
Combinational        1.0e-03 0 0 1.0e-03  10%
Clock                1.0e-03 0 0 1.0e-03  10%
Macro                7.0e-03 0 0 {macro}  70%
Pad                  0 0 0 0   0%
Total                1.0e-02 0 0 1.0e-02 100%
macro u_mem.u_macro fakeregfile_128x64
macro u_engine0/u_bank[0].u_macro fakeram7_64x256
sleep power: done
"""

INSTANCES = """     Internal    Switching      Leakage        Total
        Power        Power        Power        Power (Watts)
----------------------------------------------------
 1.0e-03 0 0 5.0e-03 u_engine0/u_bank\\[0\\].u_macro
 1.0e-03 0 0 2.0e-03 u_mem.u_macro
 1.0e-03 0 0 2.0e-03 u_engine0/_001_
 1.0e-03 0 0 1.0e-03 _002_
"""


def report(tmp_path, annotated=99, instances=INSTANCES):
    for name in ("baseline", "gated"):
        folder = tmp_path / name
        folder.mkdir(exist_ok=True)
        (folder / "window.json").write_text(json.dumps({"start_ns": 1.0, "end_ns": 5.0, "duration_ns": 4.0,
                                                        "pins_held_unknown": 0, "pins_toggling_through_unknown": 0}))
        count = annotated if name == "baseline" else 99
        (folder / "power.log").write_text(POWER_LOG.format(annotated=count, unannotated=100 - count, macro="7.0e-03"))
        (folder / "instances.rpt").write_text(instances)
    (tmp_path / "top.toml").write_text("[power.macro_mw]\nfakeregfile_128x64 = 1.5\n")
    (tmp_path / "engine.toml").write_text("[power.macro_mw]\nfakeram7_64x256 = 2.0\n")
    return subprocess.run([sys.executable, str(SCRIPT), "report", "--baseline", str(tmp_path / "baseline"),
                           "--gated", str(tmp_path / "gated"), "--blocks", "u_engine0", "--top-limits",
                           str(tmp_path / "top.toml"), "--block-limits", str(tmp_path / "engine.toml"),
                           "--out", str(tmp_path / "report.rst")], capture_output=True, text=True)


def test_report_sums_parts(tmp_path):
    result = report(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "report.rst").read_text()
    rows = [line.split() for line in text.splitlines()]
    assert ["u_engine0", "1.0", "2.000", "5.000", "7.000"] in rows
    assert ["top,", "own", "cells", "and", "macros", "1.0", "1.000", "2.000", "3.000"] in rows
    assert ["whole", "top", "with", "its", "engines", "3.50", "13.500", "3.50", "13.500", "1.000"] in rows


@pytest.mark.parametrize("annotated, instances, message", [
    (90, INSTANCES, "activity annotated on 90.0% of 100 pins"),
    (99, INSTANCES + "garbage line\n", "unparsed line"),
    (99, INSTANCES.replace(" 1.0e-03 0 0 1.0e-03 _002_\n", ""), "add up to"),
    (99, INSTANCES.replace(" 1.0e-03 0 0 2.0e-03 u_mem.u_macro\n", " 1.0e-03 0 0 2.0e-03 _003_\n"), "listed macros"),
])
def test_bad_report_is_rejected(tmp_path, annotated, instances, message):
    result = report(tmp_path, annotated, instances)
    assert result.returncode != 0 and message in result.stderr
    assert not (tmp_path / "report.rst").exists()
