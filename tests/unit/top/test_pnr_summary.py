#!/usr/bin/env python3
# Place-and-route summary on doctored logs

import json
import subprocess
import sys
import tempfile
from pathlib import Path

import routed_design

ROOT = Path(__file__).resolve().parents[3]
SUMMARY = ROOT / "scripts" / "pnr_summary.py"
LPF = ROOT / "constraints" / "mantelet.lpf"

# A routed run in nextpnr's words, every clock passing and no hold line
CONSOLE = "floorplan: 61527 of 83640 sites asked for, margin 20 tiles, 22644 fabric cells constrained, 73162 left free\n"

CLEAN = """Info: Device utilisation:
Info: 	          TRELLIS_IO:   136/  365    37%
Info: 	          TRELLIS_FF: 20000/83640    23%
Info: Strict legalising 120394 cells...
Info: HPWL after legalise: 363122.875000 (delta: 1000.0)
Info: Max frequency for clock '$glbnet$eng_clk': 80.00 MHz (FAIL at 90.00 MHz)
Info: Routing complete.
Info: Max frequency for clock 'usb_clkout$TRELLIS_IO_IN': 600.00 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock          '$glbnet$usb_clk': 150.00 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock          '$glbnet$eng_clk': 95.00 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock        '$glbnet$sdram_clk': 300.00 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock           '$glbnet$rx_clk': 160.00 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 160.00 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock          '$glbnet$osc_clk': 200.00 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$rx_clk           -> posedge $glbnet$eng_clk  : 1.35 ns
Info: Program finished normally.
"""

HOLD_LINES = """Info: 2 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock '$glbnet$rx_clk':
Info:   clk-to-q  0.40  0.40 Source link.receive.a.Q
Info:   hold     -0.05 Sink link.receive.b.DI
ERROR: Hold/min time violation for clock '$glbnet$rx_clk':
"""


def without_post_route_fmax(text):
    head, tail = text.split("Info: Routing complete.\n")
    kept = [line for line in tail.splitlines(keepends=True) if "Max frequency" not in line]
    return head + "Info: Routing complete.\n" + "".join(kept)


def without_lanes(report):
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if not any(e["cell"].startswith("tx_lane[") for e in net["endpoints"])]
    return report


HOLD_ANCHOR = "Info: Max delay posedge $glbnet$rx_clk           -> posedge $glbnet$eng_clk"

# name, log doctor, report, nets, options, expected status, expected line
CASES = [
    ("clean log", lambda t: t, routed_design.report(), routed_design.nets(), [], 0, "Hold: 0 violations after routing."),
    ("floorplan read", lambda t: t, routed_design.report(), routed_design.nets(), [], 0,
     "Floorplan: 22644 fabric cells in regions, 73162 left to the placer"),
    ("register of two clocks without the routed netlist", lambda t: t,
     routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [9.0, 3.0]), routed_design.nets(), [], 1,
     "is reached from 2 clocks, and no routed netlist names them"),
    ("hold violations added", lambda t: t.replace(HOLD_ANCHOR, HOLD_LINES + HOLD_ANCHOR, 1),
     routed_design.report(), routed_design.nets(), [], 1, "Hold: 2 violations after routing on rx_clk."),
    ("post-route analysis removed", without_post_route_fmax, routed_design.report(), routed_design.nets(), [], 1,
     "Hold: not checked"),
    ("routing never completed", lambda t: t.replace("Info: Routing complete.\n", ""), routed_design.report(),
     routed_design.nets(), [], 1, "Hold: not checked"),
    ("legalisation unfinished", lambda t: t.replace("Info: HPWL after legalise", "Info: HPWL"), routed_design.report(),
     routed_design.nets(), [], 1, "the strict legalisation did not finish"),
    ("floorplan missing", lambda t: t, routed_design.report(), routed_design.nets(), ["no console"], 1,
     "no floorplan report in the log"),
    ("crossing over its bound", lambda t: t, routed_design.report(delay=7.0), routed_design.nets(), [], 1,
     "takes 7.00 ns against 6.67 ns"),
    ("routed net delays missing", lambda t: t, routed_design.report(), None, [], 1, "no routed net delays"),
    ("transmit lanes missing", lambda t: t, without_lanes(routed_design.report()), routed_design.nets(), [], 1,
     "snoop path: 0 paths for 'Last fabric register to ODDRX2F'"),
    ("timing report missing", lambda t: t, None, routed_design.nets(), [], 1, "no timing report"),
    ("USB input in the fabric", lambda t: t, routed_design.report(),
     routed_design.usb_input_in_fabric(routed_design.nets()), [], 1,
     "USB input usb_d[3] is registered outside its I/O cell"),
    ("USB inputs missing", lambda t: t, routed_design.report(),
     {key: value for key, value in routed_design.nets().items() if key != "usb_inputs"}, [], 1,
     "the routed nets hold no USB input sinks"),
    ("placement only", lambda t: t.replace("Info: Routing complete.\n", ""), routed_design.report(), None,
     ["--placed"], 0, "Not checked: hold, because the design is not routed"),
]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, doctor, report, nets, options, expected_status, expected_line in CASES:
            run = Path(folder) / name.replace(" ", "_")
            run.mkdir()
            (run / "nextpnr.log").write_text(doctor(CLEAN))
            if "no console" not in options:
                (run / "nextpnr.out").write_text(CONSOLE)
            options = [option for option in options if option != "no console"]
            if report is not None:
                (run / "report.json").write_text(json.dumps(report))
            if nets is not None:
                (run / "nets.json").write_text(json.dumps(nets))
            result = subprocess.run([sys.executable, str(SUMMARY), "--seed", "1", "--lpf", str(LPF), str(run)] + options,
                                    capture_output=True, text=True)
            good = (result.returncode != 0) == bool(expected_status) and expected_line in result.stdout
            if good:
                passed += 1
                print(f"test_pnr_summary: pass {name}: status {result.returncode}, '{expected_line}'")
            else:
                failed += 1
                print(f"test_pnr_summary: FAIL {name}: status {result.returncode}, expected '{expected_line}'")
                print(result.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
