#!/usr/bin/env python3
"""Plant faults in copies of the engine and require the unit tests to catch each one."""

import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "engine" / "faults"

# Run only the rows named by number (for example 21-29), or every row
CHOSEN = sys.argv[2] if len(sys.argv) > 2 else None

# Each fault: name, file, then pairs of exact text and its replacement
FAULTS = [
    ("no forward from W at M", "state_bank.sv",
     [("assign word = m_from_w ? w_word : m_word;", "assign word = m_word;")]),
    ("no forward from W at F", "state_bank.sv",
     [("f_from_w  <= m_valid && m_pass.line == r_pass.line;", "f_from_w  <= 1'b0;")]),
    ("no forward from H2", "state_bank.sv",
     [("f_from_h2 <= h1_valid && h1_line == r_pass.line;", "f_from_h2 <= 1'b0;")]),
    ("no table forward from H1", "state_bank.sv",
     [("assign f_entry_from_h1 = h1_valid && h1_table_write && h1_tag == f_pass.tag;",
       "assign f_entry_from_h1 = 1'b0;")]),
    ("snoop without its earlier grant", "state_bank.sv",
     [("assign any_joinable = joinable != '0;", "assign any_joinable = 1'b0;")]),
    ("later grant joins the snoop", "state_bank.sv",
     [("assign arrival_round = snoop_arrivals + ROUND_BITS'(snoop_valid && !response_ahead);",
       "assign arrival_round = snoop_arrivals;")]),
    ("stray ahead of class 2", "state_bank.sv",
     [("if (state == ST_E && exclusive)\n        result.violation = V_BOTH_MODIFIED;",
       "if (1'b0)\n        result.violation = V_BOTH_MODIFIED;")]),
    ("untracked line checked", "state_bank.sv",
     [("else if (!untracked && word.bias)\n      result.violation = V_BIAS_CACHED;",
       "else if (word.bias)\n      result.violation = V_BIAS_CACHED;")]),
    ("modified line answered shared", "state_bank.sv",
     [("word.dev == DEV_M ? OP_RSP_S_FWD_M : OP_RSP_S;", "OP_RSP_S;")]),
    ("second entry of a pass dropped", "state_bank.sv",
     [("assign pair_pop    = log_valid && log_ready && (!pair.second_valid || show_second);",
       "assign pair_pop    = log_valid && log_ready;")]),
    ("sweep ends early", "state_bank.sv",
     [("if (sweep_line == 13'h1FFF)", "if (sweep_line == 13'h0FFF)")]),
    ("stray chunk taken", "engine_decoder.sv",
     [("assign data_taken  = data_starts ||", "assign data_taken  = 1'b1 ||")]),
    ("no table forward from W at M", "state_bank.sv",
     [("if (m_tag_from_w && w_table_write) begin", "if (1'b0) begin")]),
    ("engine sweep drops bias and version", "state_bank.sv",
     [("bias: word.bias, busy: 1'b0, ver: word.ver};", "bias: 1'b0, busy: 1'b0, ver: 12'd0};")]),
    ("engine sweep leaves the open requests", "state_bank.sv",
     [("ver: word.ver};\n        table_write = 1'b1;", "ver: word.ver};\n        table_write = 1'b0;")]),
    ("engine sweep ahead of queued messages", "state_bank.sv",
     [("assign queues_empty = !snoop_head_valid &&", "assign queues_empty = 1'b1 || !snoop_head_valid &&")]),
    ("thread taken while the sweep waits", "state_bank.sv",
     [("else if (want_thread && !sweep_armed)", "else if (want_thread)")]),
    ("flit port opens a cycle late", "engine_decoder.sv",
     [("flit_ready <= sweep_phase_next == SWEEP_NONE &&", "flit_ready <= sweep_phase == SWEEP_NONE &&")]),
    ("second request sweeps again", "engine_decoder.sv",
     [("    case (sweep_phase)\n      SWEEP_NONE:  if (engine_sweep) sweep_phase_next = SWEEP_MARK;",
       "    if (engine_sweep) sweep_phase_next = SWEEP_MARK;\n    else case (sweep_phase)\n"
       "      SWEEP_NONE:  if (engine_sweep) sweep_phase_next = SWEEP_MARK;")]),
    ("card reset also sweeps by passes", "state_bank.sv",
     [("card_sweep    <= 1'b1;\n      sweep_armed   <= 1'b0;", "card_sweep    <= 1'b1;\n      sweep_armed   <= 1'b1;")]),
    ("miss on a pinned set schedules a victim", "state_bank.sv",
     [("if (!m_tag.pinned && !m_tag.waiting && !m_tag.claimed) begin", "if (!m_tag.waiting && !m_tag.claimed) begin")]),
    ("miss on a waiting set schedules a victim", "state_bank.sv",
     [("if (!m_tag.pinned && !m_tag.waiting && !m_tag.claimed) begin", "if (!m_tag.pinned && !m_tag.claimed) begin")]),
    ("miss takes a set kept for its waiting line", "state_bank.sv",
     [("if (!m_tag.pinned && !m_tag.waiting && !m_tag.claimed) begin", "if (!m_tag.pinned && !m_tag.waiting) begin")]),
    ("request pins a set whose victim pass is due", "state_bank.sv",
     [("assign thread_blocked  = thread_miss || waiting_refuses;", "assign thread_blocked  = thread_miss;")]),
    ("free set not taken", "state_bank.sv",
     [("        if (set_free)\n          tag_next = ", "        if (1'b0)\n          tag_next = ")]),
    ("victim pass leaves the tag", "state_bank.sv",
     [("tag_next  = '{valid: 1'b1, line: m_tag.waiting_line, pinned: 1'b0, waiting: 1'b0, waiting_line: '0,\n"
       "                        claimed: 1'b1};",
       "tag_next.waiting = 1'b0;")]),
    ("victim pass keeps the device state", "state_bank.sv",
     [("          next.dev   = DEV_I;\n          cache_form = 1'b1;\n          cache_form_action.kind     = CACHE_VICTIM;",
       "          cache_form = 1'b1;\n          cache_form_action.kind     = CACHE_VICTIM;")]),
    ("grant leaves its set pinned", "state_bank.sv",
     [("if (granted && !m_pass.flip && !entry_kind[1] && set_holds) begin", "if (1'b0) begin")]),
    ("engine sweep leaves the tags", "state_bank.sv",
     [("        tag_next    = '0;\n", "        tag_next    = m_tag;\n")]),
    ("tag write not forwarded to stage F", "state_bank.sv",
     [("if (m_valid && m_pass.line[6:0] == f_pass.line[6:0])", "if (1'b0)")]),
    ("host action never cached", "state_bank.sv",
     [("cached: set_holds,", "cached: 1'b0,")]),
    ("joined write loses its owed data", "state_bank.sv",
     [("cache_form_action.owed = 1'b1;", "cache_form_action.owed = 1'b0;")]),
    ("thread read carries the word after its grant", "state_bank.sv",
     [("version: word.ver, word: word, pass_time: m_pass.pass_time};",
       "version: word.ver, word: granting.word, pass_time: m_pass.pass_time};")]),
    ("answer never bypasses the bank queue", "state_bank.sv",
     [("assign answer_bypass = answer_formed && !answer_queued && answer_ready;", "assign answer_bypass = 1'b0;"),
      ("assign answer_valid = answer_queued || answer_formed;", "assign answer_valid = answer_queued;")]),
    ("answer bypasses a queued answer", "state_bank.sv",
     [("assign answer_bypass = answer_formed && !answer_queued && answer_ready;",
       "assign answer_bypass = answer_formed && answer_ready;")]),
    ("banks sweep without waiting for the flush", "engine_core.sv",
     [("if (!cache_flushing) begin", "if (1'b1) begin")]),
    ("flit taken over a held second slot", "engine_decoder.sv",
     [("!(decode && conflict);", "1'b1;")]),
    ("waiting set turns back only requests of the held line", "state_bank.sv",
     [("assign waiting_refuses = set_holds && m_tag.waiting;",
       "assign waiting_refuses = set_holds && m_tag.waiting && !device_bias &&\n"
       "                           (word.dev == DEV_I || (m_pass.kind == PASS_WRITE && word.dev == DEV_S));")]),
    ("waiting set passes the held line", "state_bank.sv",
     [("assign waiting_refuses = set_holds && m_tag.waiting;", "assign waiting_refuses = 1'b0;")]),
    ("MEM_WR credit freed at its pass", "state_bank.sv",
     [("assign host_taken  = pick_host && !host_head.write;", "assign host_taken  = pick_host;")]),
    ("write release dropped", "engine_core.sv",
     [("write_released      <= write_credit_free;", "write_released      <= 1'b0;")]),
    ("write release lost beside a read credit", "engine_core.sv",
     [(".pulses ({write_released, host_taken_near}),", ".pulses ({1'b0, host_taken_near | {7'd0, write_released}}),")]),
    ("engine sweep waits for a MEM_WR without its check", "state_bank.sv",
     [("(!host_fifo_valid || host_head_partial)", "!host_fifo_valid")]),
    ("sweep pass takes the line of a ready MEM_WR", "state_bank.sv",
     [("    if (engine_sweep)\n      a_line = sweep_line;\n    else if (snoop_eligible)", "    if (snoop_eligible)"),
      ("      a_line = host_head.line;\n", "      a_line = host_head.line;\n    else if (engine_sweep)\n      a_line = sweep_line;\n")]),
    ("tag of the pass two ahead not forwarded", "state_bank.sv",
     [("else if (w_valid && w_line[6:0] == f_pass.line[6:0])", "else if (1'b0)")]),
    ("tag of the pass three ahead not forwarded", "state_bank.sv",
     [("else if (h1_valid && h1_line[6:0] == f_pass.line[6:0])", "else if (1'b0)")]),
    ("registered snoop pick ignores the log room", "state_bank.sv",
     [("answer_credit >= 5'd3 && log_credit >= 5'd3 &&", "answer_credit >= 5'd3 &&")]),
    ("registered snoop pick from the present hold", "state_bank.sv",
     [("                           !passes_held_next;", "                           !passes_held;")]),
    ("registered snoop pick from the present head", "state_bank.sv",
     [("assign snoop_pick_next = snoop_head_next &&", "assign snoop_pick_next = snoop_head_valid &&")]),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    sources = ROOT / "mk" / "engine.mk"
    names = []
    for line in sources.read_text().splitlines():
        line = line.strip().rstrip("\\").strip()
        if line.startswith("rtl/") and line.endswith(".sv"):
            names.append(line)
    numbers = range(1, len(FAULTS) + 1)
    if CHOSEN:
        first, _, last = CHOSEN.partition("-")
        numbers = range(int(first), int(last or first) + 1)
    caught = 0
    for number in numbers:
        name, target, edits = FAULTS[number - 1]
        folder = BUILD / f"fault{number}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        copies = []
        for source in names:
            copy = folder / source
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, copy)
            copies.append(str(copy))
        planted = folder / "rtl" / "engine" / target
        text = planted.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"fault {number} ({name}): the text to replace is not found exactly once")
                return 1
            text = text.replace(old, new)
        planted.write_text(text)
        print(f"fault {number} ({name}): building", flush=True)
        build = ["verilator", "--binary", "--timing", "-j", os.environ.get("ENGINE_FAULT_JOBS", "2"), "--x-assign", "unique", "--x-initial",
                 "unique", "-CFLAGS", "-O2", "tests/unit/engine/lint.vlt", "-DENGINE_CORE",
                 "--Mdir", str(folder / "obj"), "--top-module", "engine_tb", *copies,
                 "tests/unit/engine/engine_tb.sv"]
        if run(build, folder / "build.log") != 0:
            print(f"fault {number} ({name}): build failed, see {folder / 'build.log'}")
            return 1
        status = run(["timeout", "600", str(folder / "obj" / "Vengine_tb"), "+verilator+rand+reset+2",
                      "+verilator+seed+7"], folder / "run.log")
        summary = [l for l in (folder / "run.log").read_text().splitlines() if " passed, " in l]
        if status != 0 or not summary or not summary[-1].endswith(" 0 failed"):
            caught += 1
            print(f"fault {number} ({name}): caught ({summary[-1] if summary else f'exit {status}'})")
        else:
            print(f"fault {number} ({name}): MISSED ({summary[-1]})")
    print(f"{caught} passed, {len(numbers) - caught} failed")
    return 0 if caught == len(numbers) else 1


if __name__ == "__main__":
    sys.exit(main())
