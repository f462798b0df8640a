import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "chain_links.py"

# Chain 0 crosses from lane_clk to core_clk through a lockup latch, chain 1 stays in core_clk.
ENGINE = """module mini_engine (core_clk, lane_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input lane_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire lane_leaf;
 wire core_gated;
 wire core_leaf;
 wire core_inverted;
 wire enable;
 wire lane_q;
 wire lockup_q;
 wire core_a_q;
 wire core_b_q;
 wire d0;
 wire d1;
 wire d2;
 wire d3;

 BUFx2_ASAP7_75t_R lane_buffer (.A(lane_clk),
    .Y(lane_leaf));
 ICGx1_ASAP7_75t_L core_gate (.CLK(core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(core_gated));
 HB1xp67_ASAP7_75t_R core_buffer (.A(core_gated),
    .Y(core_leaf));
 INVx1_ASAP7_75t_R core_invert (.A(core_leaf),
    .Y(core_inverted));
 TIEHIx1_ASAP7_75t_L tie (.H(enable));
 SDFHx1_ASAP7_75t_L \\u_lane.word[0]$_DFF_P_  (.CLK(lane_leaf),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(lane_q));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(lane_leaf),
    .D(lane_q),
    .Q(lockup_q));
 SDFLx1_ASAP7_75t_L core_a (.CLK(core_leaf),
    .D(d1),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(core_a_q));
 INVx1_ASAP7_75t_R out_invert (.A(core_a_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L core_b (.CLK(core_leaf),
    .D(d2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(core_b_q));
 SDFLx1_ASAP7_75t_L core_c (.CLK(core_inverted),
    .D(d3),
    .SE(scan_en),
    .SI(core_b_q),
    .QN(scan_out[1]));
endmodule
"""

# Chain 0 is the top's own, chains 1 and 2 are the engine's.
TOP = """module mini_top (core_clk, lane_clk0, scan_clk, scan_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input lane_clk0;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire core_select;
 wire lane_select;
 wire core_root;
 wire lane_root;
 wire lane_inverted;
 wire core_engine;
 wire lane_q;
 wire lockup_q;
 wire d0;
 wire d1;

 INVx2_ASAP7_75t_L \\u_core_clock_mux.u_mode_inv  (.A(scan_mode),
    .Y(core_select));
 AO22x2_ASAP7_75t_L \\u_core_clock_mux.u_mux  (.A1(scan_mode),
    .A2(scan_clk),
    .B1(core_select),
    .B2(core_clk),
    .Y(core_root));
 INVx2_ASAP7_75t_L \\g_lane_clock[0].u_lane_clock_mux.u_mode_inv  (.A(scan_mode),
    .Y(lane_select));
 AO22x2_ASAP7_75t_L \\g_lane_clock[0].u_lane_clock_mux.u_mux  (.A1(scan_mode),
    .A2(scan_clk),
    .B1(lane_select),
    .B2(lane_clk0),
    .Y(lane_root));
 INVx1_ASAP7_75t_R lane_invert (.A(lane_root),
    .Y(lane_inverted));
 BUFx4_ASAP7_75t_R core_engine_buffer (.A(core_root),
    .Y(core_engine));
 SDFHx1_ASAP7_75t_L top_lane (.CLK(lane_inverted),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(lane_q));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(lane_inverted),
    .D(lane_q),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L top_core (.CLK(core_root),
    .D(d1),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(scan_out[0]));
 mini_engine u_engine0 (.core_clk(core_engine),
    .lane_clk(lane_root),
    .scan_en(scan_en),
    .scan_in(scan_in[2:1]),
    .scan_out(scan_out[2:1]));
endmodule
"""

def run(tmp_path, netlists, *options, top="mini_engine", chains=2):
    paths = []
    for index, text in enumerate(netlists):
        paths.append(tmp_path / f"netlist{index}.v")
        paths[-1].write_text(text)
    tsv = tmp_path / "links.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", top, "--top", top, "--chains", str(chains),
                             "--tsv", str(tsv), *options, *map(str, paths)],
                            capture_output=True, text=True, timeout=60)
    return result, tsv


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def test_engine_passes(tmp_path):
    result, tsv = run(tmp_path, [ENGINE])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mini_engine: 2 chains, 5 elements (scan flops 4, lockup latches 1), links 6" in result.stdout
    assert "links lane_clk -> core_clk: 1, each through a lockup latch: yes" in result.stdout
    assert "links core_clk -> lane_clk: 0" in result.stdout
    assert "links core_clk -> core_clk: 1" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS ")
    rows = tsv.read_text().splitlines()
    assert len(rows) == 2
    assert rows[1] == "0\tu_lane.word[0]$_DFF_P_\tlane_clk\trising\tcore_a\tcore_clk\tfalling\tscan_lockup_0\tlane_clk:low"


def test_top_maps_engine_clocks_to_top_ports(tmp_path):
    result, tsv = run(tmp_path, [TOP, ENGINE], top="mini_top", chains=3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "links lane_clk0 -> core_clk: 2, each through a lockup latch: yes" in result.stdout
    assert "links core_clk -> lane_clk0: 0" in result.stdout
    rows = tsv.read_text().splitlines()[1:]
    assert sorted(rows) == [
        "0\ttop_lane\tlane_clk0\tfalling\ttop_core\tcore_clk\trising\tscan_lockup_1\tlane_clk0:high",
        "1\tu_engine0/u_lane.word[0]$_DFF_P_\tlane_clk0\trising\tu_engine0/core_a\tcore_clk\tfalling"
        "\tu_engine0/scan_lockup_0\tlane_clk0:low",
    ]


@pytest.mark.parametrize("old, new", [
    (".SI(lockup_q)", ".SI(lane_q)"),
    ("scan_lockup_0 (.CLK(lane_leaf)", "scan_lockup_0 (.CLK(core_leaf)"),
])
def test_lane_to_core_without_lane_lockup_fails(tmp_path, old, new):
    result, tsv = run(tmp_path, [ENGINE.replace(old, new)])
    assert result.returncode == 1
    assert "links lane_clk -> core_clk: 1, each through a lockup latch: no" in result.stdout
    assert failures(result) == [
        f"FAIL mini_engine chain 0: u_lane.word[0]$_DFF_P_ (lane_clk) feeds core_a (core_clk) without a lockup "
        f"latch clocked by lane_clk, {'no lockup latch' if old == '.SI(lockup_q)' else 'scan_lockup_0 (core_clk, low)'}"]
    assert not tsv.exists()


def test_core_to_lane_fails_beyond_limit(tmp_path):
    netlist = ENGINE.replace("core_c (.CLK(core_inverted)", "core_c (.CLK(lane_leaf)")
    result, tsv = run(tmp_path, [netlist])
    assert result.returncode == 1
    assert "links core_clk -> lane_clk: 1" in result.stdout
    assert "  chain 1: core_b (rising) -> core_c (falling), no lockup latch" in result.stdout
    assert failures(result) == ["FAIL mini_engine: 1 core_clk -> lane links, at most 0 allowed"]
    assert not tsv.exists()

    result, tsv = run(tmp_path, [netlist], "--max-core-to-lane", "1")
    assert result.returncode == 0, result.stdout
    assert "1\tcore_b\tcore_clk\trising\tcore_c\tlane_clk\tfalling\t-\t-" in tsv.read_text().splitlines()


@pytest.mark.parametrize("old, new, reason", [
    ("core_b (.CLK(core_leaf)", "core_b (.CLK(floating)", "floating has no driver"),
    ("HB1xp67_ASAP7_75t_R core_buffer", "NAND2xp33_ASAP7_75t_R core_buffer",
     "clock reaches core_buffer (NAND2xp33_ASAP7_75t_R) pin Y, which is not a clock tree cell"),
])
def test_untraced_clock_fails(tmp_path, old, new, reason):
    result, tsv = run(tmp_path, [ENGINE.replace(old, new)])
    assert result.returncode == 1
    assert f"FAIL mini_engine: core_b: {reason}" in failures(result)
    assert not tsv.exists()


def test_chain_fed_from_wrong_port_fails(tmp_path):
    result, _ = run(tmp_path, [ENGINE.replace(".SI(scan_in[1])", ".SI(scan_in[0])")])
    assert result.returncode == 1
    assert "FAIL mini_engine chain 1: scan_out[1] is fed from scan_in[0]" in failures(result)


def test_top_without_engine_module_fails(tmp_path):
    result, _ = run(tmp_path, [TOP], top="mini_top", chains=3)
    assert result.returncode == 1
    assert "FAIL mini_top chain 1: scan_out[1] has no driver" in failures(result)


def test_chain_count_mismatch_fails(tmp_path):
    result, _ = run(tmp_path, [ENGINE], chains=3)
    assert result.returncode == 1
    assert "FAIL mini_engine: mini_engine has 2 scan_out bits, not 3" in failures(result)
