#!/usr/bin/env python3
# Routed crossing check on made-up reports

import json
import subprocess
import sys
import tempfile
from pathlib import Path

import routed_design

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_crossings.py"
PLAN = ROOT / "doc" / "clock_reset_plan.rst"
LPF = ROOT / "constraints" / "mantelet.lpf"


def renamed(report):
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            endpoint["cell"] = endpoint["cell"].replace("time_crossing", "time_stamp_crossing")
    return report


def tight_plan(text):
    # Make the bound of the first row, the accepted flits, tighter than its 1.5 ns path
    head, tail = text.split("     - Gray-pointer FIFO in block RAM, 32 entries\n     - 6.67\n", 1)
    return head + "     - Gray-pointer FIFO in block RAM, 32 entries\n     - 0.50\n" + tail


def dropped_row(text):
    start = text.index("   * - eng\n     - rx\n     - ``hold_off``")
    end = text.index("   * - eng\n     - rx, tx\n     - card reset")
    return text[:start] + text[end:]


CASES = [
    # name, report, plan, nets, expected status, expected text
    ("clean design", routed_design.report(), None, routed_design.nets(), 0, "check_crossings: 0 failures"),
    ("crossing renamed", renamed(routed_design.report()), None, routed_design.nets(), 1,
     "crossing rx -> eng (inbound time base"),
    ("bound too tight", routed_design.report(), tight_plan, routed_design.nets(), 1,
     "takes 1.50 ns against 0.50 ns"),
    ("unlisted crossing", routed_design.report(extra=[("usb_clk", "tx_clk", "link.transmit.flag_TRELLIS_FF_Q", "M")]),
     None, routed_design.nets(), 1, "unlisted crossing usb_clk -> tx_clk"),
    ("crossing over its bound", routed_design.report(delay=7.0), None, routed_design.nets(), 1,
     "takes 7.00 ns against 6.67 ns"),
    ("asynchronous set listed without a bound",
     routed_design.report(extra=[("osc_clk", "eng_clk", "card_to_eng.metastable_TRELLIS_FF_Q", "LSR")]
                          + [("eng_clk", "rx_clk", "traces.rx_reset_crossing.pending_seen_TRELLIS_FF_Q", "LSR")]),
     None, routed_design.nets(), 0, "| osc -> eng | 2 | 1.50 | none | untimed |"),
    ("asynchronous set missing",
     routed_design.report(without=("card_to_usb.metastable_TRELLIS_FF_Q",)), None, routed_design.nets(), 1,
     "crossing osc -> usb (card reset) not found"),
    ("data input of a reset synchronizer from another clock",
     routed_design.report(extra=[("osc_clk", "eng_clk", "card_to_eng.metastable_TRELLIS_FF_Q", "DI")]),
     None, routed_design.nets(), 1, "unlisted crossing osc_clk -> eng_clk into card_to_eng.metastable_TRELLIS_FF_Q.DI"),
    ("plan row removed", routed_design.report(), dropped_row, routed_design.nets(), 1, "matches no row of the plan"),
    ("lock delays missing", routed_design.report(), None, {"lanes": [], "lock": []}, 1,
     "crossing PLL lock -> osc (lock of PLL A"),
    ("report missing", None, None, routed_design.nets(), 1, "cannot check"),
    ("input of two clocks without a netlist",
     routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [9.0, 3.0]), None, routed_design.nets(), 1,
     "is reached from 2 clocks, and no routed netlist names them"),
    ("input of two clocks, crossing within its bound",
     (routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [9.0, 3.0]), routed_design.netlist()),
     None, routed_design.nets(), 0, "check_crossings: 0 failures"),
    ("input of two clocks, crossing hidden behind an own-clock entry",
     (routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [12.0, 3.0]), routed_design.netlist()),
     None, routed_design.nets(), 1, "takes 12.00 ns against 11.11 ns, a delay shared with another clock"),
    ("input of two clocks, netlist finds one",
     (routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [9.0, 3.0]),
      routed_design.netlist(clocks=("eng_clk",))),
     None, routed_design.nets(), 1, "has 2 launch entries, but the netlist finds eng_clk behind it"),
    ("read data captured through the answer mux",
     (routed_design.shared_input(routed_design.report(), "eng_clk", "usb_clk", [2.5, 11.8],
                                 cell="bus.answer_value_TRELLIS_FF_Q", capture="usb_clk"),
      routed_design.netlist(cell="bus.answer_value_TRELLIS_FF_Q", capture="usb_clk")),
     None, routed_design.nets(), 1, "unlisted crossing eng_clk -> usb_clk into bus.answer_value_TRELLIS_FF_Q.DI"),
]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, report, doctor, nets, expected_status, expected_text in CASES:
            case = Path(folder) / name.replace(" ", "_").replace(",", "")
            case.mkdir()
            options = []
            if isinstance(report, tuple):
                report, netlist = report
                (case / "routed.json").write_text(json.dumps(netlist))
                options = ["--netlist", str(case / "routed.json")]
            if report is not None:
                (case / "report.json").write_text(json.dumps(report))
            (case / "nets.json").write_text(json.dumps(nets))
            plan = PLAN
            if doctor:
                plan = case / "plan.rst"
                plan.write_text(doctor(PLAN.read_text()))
            result = subprocess.run([sys.executable, str(CHECK), str(case / "report.json"), "--plan", str(plan),
                                     "--lpf", str(LPF), "--nets", str(case / "nets.json")] + options,
                                    capture_output=True, text=True)
            text = result.stdout + result.stderr
            if (result.returncode != 0) == bool(expected_status) and expected_text in text:
                passed += 1
                print(f"test_check_crossings: pass {name}: status {result.returncode}, '{expected_text}'")
            else:
                failed += 1
                print(f"test_check_crossings: FAIL {name}: status {result.returncode}, expected '{expected_text}'")
                print(text)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
