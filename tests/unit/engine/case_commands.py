#!/usr/bin/env python3
# Directed cases as engine commands

import argparse
import sys
from pathlib import Path

INBOUND = {"SNP_DATA": 1, "SNP_INV": 2, "SNP_CUR": 3, "GO": 4, "GO_FLIP": 5, "MEM_RD": 6, "MEM_WR": 7}
OUTBOUND = {"RSP_I": 1, "RSP_S": 2, "RSP_I_FWD_M": 3, "RSP_S_FWD_M": 4, "RSP_CUR": 5, "RD_SHARED": 6,
            "RD_OWN": 7, "FLIP_REQ": 8, "BIAS_HOST": 9, "MEM_DATA": 10, "CMP": 11, "RSP_CUR_FWD_M": 12,
            "RD_CUR": 13}
DEVICE_REQUESTS = {6, 7, 8, 9, 13}
FORWARDING = {3, 4, 12}
# A current read is a thread read with its current flag set, which the testbench sends as kind 4
KINDS = {"read": 0, "write": 1, "flip": 2, "current": 4}
CACHE_HOST_READ = 2
CACHE_HOST_WRITE = 3

# What the engine's ports cannot show, so that the case is checked there only in part
PARTIAL_DATA = "line data is not at the engine's ports: MEM_DATA and CMP are checked as the host cache actions " \
               "and a forwarded line as its owed action, without the version"
PARTIAL_CHECKER = "entries of the pattern checker are checked as the thread read action that carries their word " \
                  "and TIME, without the stale or corrupt decision"
PARTIAL_CONTENTS = "the device memory contents that the case preloads have no place on the engine"
PARTIAL_VICTIM = "the bank's arbiter places the victim passes, not the case"
PARTIAL_PLACED = "the victim passes are placed by holding cache_free low"
PARTIAL_SOURCE = "the cache chooses where a current read takes its line, so a current read is checked as the " \
                 "bank's action with its line, thread, DEV and version"
PARTIAL_CURRENT_COUNT = "CURRENT_READS is counted from the current-read actions that leave the banks"


# Cases whose outcome rests on where a victim pass is placed. The bank's arbiter picks a victim pass
# within a few cycles of its miss, while the case runner of the models runs it only before the next
# thread operation of its bank, or where the case names it. For these cases the testbench holds the
# bank's cache_free low from each thread operation until the model would run the victim pass, which
# only host requests and victim passes wait for.
PLACED = {"spec_tag_snoop_before_victim", "spec_tag_waiting_held_line"}

class CaseError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"bad number '{text}'")


def keys(words):
    given = {}
    for word in words:
        if "=" not in word:
            raise CaseError(f"expected key=value, found '{word}'")
        key, value = word.split("=", 1)
        given[key] = value
    return given


def need(given, key):
    if key not in given:
        raise CaseError(f"missing {key}=")
    return given[key]


def state_code(text):
    if text in ("I", "S", "E", "A"):
        return {"I": 0, "S": 1, "E": 2, "A": 2}[text]
    return number(text)


def word_of(dev, host, bias, busy, version):
    if bias not in ("host", "device"):
        raise CaseError("bias is host or device")
    return ("ISEM".index(dev) << 16) | ("ISAU".index(host) << 14) | ((bias == "device") << 13) | \
        ((number(busy) != 0) << 12) | (number(version) & 0xFFF)


def word_from_keys(given):
    return word_of(need(given, "dev"), need(given, "host"), need(given, "bias"), need(given, "busy"),
                   need(given, "ver"))


def word_from_text(text):
    if "/" not in text:
        return number(text)
    parts = text.split("/")
    if len(parts) != 5:
        raise CaseError("state is DEV/HOST/BIAS/BUSY/VER")
    return word_of(*parts)


def opcode(text, table):
    return table[text] if text in table else number(text)


def slot(code, tag, line, state):
    return (code << 44) | (tag << 36) | (line << 20) | (state << 18)


def flit_command(kind, body):
    return f"F {kind} {body >> 64:08x} {(body >> 32) & 0xFFFFFFFF:08x} {body & 0xFFFFFFFF:08x}"


def translate(path):
    """Return the command lines of one case, its title and the reasons it runs only in part."""
    commands = []
    partial = []
    title = None
    announced = {}
    placed = path.stem in PLACED
    named = any(line.split("#", 1)[0].split()[:1] == ["victim"] for line in path.read_text().splitlines())
    free = 0xFF

    def set_free(bank, value):
        nonlocal free
        new = (free | (1 << bank)) if value else (free & ~(1 << bank))
        if new != free:
            free = new
            commands.append(f"V {free:02x}")

    if placed:
        partial.append(PARTIAL_PLACED)
    for number_of_line, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        try:
            verb = words[0]
            if title is None:
                if verb != "name":
                    raise CaseError("the first line must be 'name <text>'")
                title = text.split("name", 1)[1].strip()
                continue

            if verb == "word":
                commands.append(f"W {number(words[1]):04x} {word_from_keys(keys(words[2:])):05x}")
            elif verb == "flit" and len(words) >= 3 and words[1] == "msg":
                slots = [[]]
                for word in words[2:]:
                    if word == "|":
                        slots.append([])
                    else:
                        slots[-1].append(word)
                if len(slots) > 2:
                    raise CaseError("a flit has two slots")
                packed = [0, 0]
                for index, content in enumerate(slots):
                    code = opcode(content[0], INBOUND)
                    given = keys(content[1:])
                    line = number(given.get("line", "0"))
                    packed[index] = slot(code, number(given.get("tag", "0")), line,
                                         state_code(given["state"]) if "state" in given else 0)
                    if code == 7:
                        announced[line] = announced.get(line, 0) + 1
                    if placed and code in (6, 7):
                        set_free(line & 7, True)
                commands.append(flit_command(1, (packed[0] << 48) | packed[1]))
            elif verb == "flit" and len(words) >= 3 and words[1] == "data":
                given = keys(words[2:])
                line = number(need(given, "line"))
                version = number(need(given, "version"))
                writer = number(need(given, "writer"))
                address = number(given.get("address", str(line)))
                for chunk in range(6):
                    body = (chunk << 93) | ((address << 72) if chunk == 0 else 0)
                    commands.append(flit_command(2, body))

                # The pattern checker's result goes to the bank of the line that the chunks name
                if announced.get(address, 0) > 0:
                    announced[address] -= 1
                    corrupt = "corrupt" in given or line != address or writer != 8
                    commands.append(f"C {address:04x} {version:03x} {writer:x} {int(corrupt)}")
            elif verb == "flit" and len(words) == 3 and words[1] == "idle":
                commands.append(f"I {number(words[2])}")
            elif verb == "credit" and len(words) == 1:
                commands.append("R")
            elif verb == "snp_cur" and len(words) in (2, 3) and words[1] in ("enable", "disable"):
                at = number(need(keys(words[2:]), "at")) if len(words) == 3 else 0xFFFFFFFF
                commands.append(f"S {int(words[1] == 'enable')} {at:08x}")
            elif verb in ("stall", "resume") and len(words) == 2:
                bank = number(need(keys(words[1:]), "bank"))
                if not 0 <= bank < 8:
                    raise CaseError("bank is 0 to 7")
                commands.append(f"H {bank} {int(verb == 'stall')}")
            elif verb == "op":
                if len(words) != 4 or words[2] not in KINDS:
                    raise CaseError("op <t> <read|write|flip|current> line=<n>")
                line = number(need(keys(words[3:]), "line"))
                if placed and not named:
                    set_free(line & 7, True)
                if placed:
                    set_free(line & 7, False)
                commands.append(f"O {number(words[1])} {KINDS[words[2]]} {line:04x}")
            elif verb == "timeout":
                commands.append(f"T {number(words[1])} {number(need(keys(words[2:]), 'slot'))}")
            elif verb == "victim":
                if placed:
                    line = number(need(keys(words[1:]), "line"))
                    set_free(line & 7, True)
                    set_free(line & 7, False)
                elif PARTIAL_VICTIM not in partial:
                    partial.append(PARTIAL_VICTIM)
            elif verb == "contents":
                if PARTIAL_CONTENTS not in partial:
                    partial.append(PARTIAL_CONTENTS)
            elif verb == "expect" and len(words) >= 2:
                kind = words[1]
                if kind == "answer":
                    code = opcode(words[2], OUTBOUND)
                    given = keys(words[3:])
                    forwards = code in FORWARDING
                    if "version" in given and PARTIAL_DATA not in partial:
                        partial.append(PARTIAL_DATA)
                    commands.append(f"EA {code:x} {number(need(given, 'line')):04x} {int(forwards)}")
                elif kind == "message":
                    code = opcode(words[2], OUTBOUND)
                    given = keys(words[3:])
                    tag = number(need(given, "tag"))
                    line = number(need(given, "line"))
                    if code in DEVICE_REQUESTS:
                        commands.append(f"EM {code:x} {tag:02x} {line:04x}")
                    elif code in (10, 11):
                        if PARTIAL_DATA not in partial:
                            partial.append(PARTIAL_DATA)
                        action = CACHE_HOST_READ if code == 10 else CACHE_HOST_WRITE
                        commands.append(f"EH {action} {tag:02x} {line:04x}")
                    else:
                        raise CaseError(f"message {words[2]} is not sent by the device")
                elif kind == "log":
                    given = keys(words[2:])
                    class_code = number(need(given, "class"))
                    thread = number(need(given, "thread"))
                    code = opcode(need(given, "opcode"), INBOUND)
                    state = word_from_text(need(given, "state"))
                    line = number(need(given, "line"))
                    detail = number(need(given, "detail"))
                    index = number(need(given, "index"))
                    if class_code in (4, 5) and thread < 8 and code == 0:
                        if PARTIAL_CHECKER not in partial:
                            partial.append(PARTIAL_CHECKER)
                        commands.append(f"ER {line:04x} {state:05x} {index:08x}")
                    else:
                        first = (class_code << 28) | (thread << 24) | (code << 20) | state
                        commands.append(f"EL {first:08x} {(line << 16) | detail:08x} {index:08x}")
                elif kind == "nolog":
                    commands.append("EN")
                elif kind == "current":
                    given = keys(words[2:])
                    if need(given, "source") not in ("cache", "memory"):
                        raise CaseError("source is cache or memory")
                    if PARTIAL_SOURCE not in partial:
                        partial.append(PARTIAL_SOURCE)
                    none = str(0xFFFF)
                    commands.append(f"EC {number(need(given, 'line')):04x} {number(given.get('thread', none)):04x} "
                                    f"{number(given.get('hit', none)):04x} {number(given.get('version', none)):04x}")
                elif kind == "register":
                    if len(words) != 4:
                        raise CaseError("expect register <address> value=<n>")
                    address = number(words[2])
                    if address not in (0x28, 0x29, 0x2A):
                        raise CaseError(f"register {words[2]} is not at the engine's ports")
                    if address == 0x2A and PARTIAL_CURRENT_COUNT not in partial:
                        partial.append(PARTIAL_CURRENT_COUNT)
                    commands.append(f"EG {address:04x} {number(need(keys(words[3:]), 'value')):08x}")
                elif kind == "word":
                    commands.append(f"EW {number(words[2]):04x} {word_from_keys(keys(words[3:])):05x}")
                else:
                    raise CaseError(f"unknown expectation '{kind}'")
            else:
                raise CaseError(f"unknown event '{verb}'")
        except (CaseError, IndexError, ValueError) as problem:
            raise CaseError(f"{path}:{number_of_line}: {problem}")
    if title is None or not any(command.startswith("E") for command in commands):
        raise CaseError(f"{path}: no name or no expectation")
    if free != 0xFF:
        commands.append("V ff")
    commands.append("END")
    return title, commands, partial


def main():
    parser = argparse.ArgumentParser(description="Write each directed case as engine testbench commands")
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = []
    failed = 0
    for name in arguments.cases:
        path = Path(name)
        try:
            title, commands, partial = translate(path)
        except CaseError as problem:
            print(f"case-commands: FAIL {problem}")
            failed += 1
            continue
        if commands is None:
            print(f"case-commands: not run {path.stem}: {partial}")
            listing.append(f"{path.stem}\tnot run\t{title}\t{partial}")
            continue
        (out / f"{path.stem}.cmd").write_text("\n".join(commands) + "\n")
        listing.append(f"{path.stem}\t{'partial' if partial else 'full'}\t{title}\t{' / '.join(partial)}")
    (out / "cases.tsv").write_text("\n".join(listing) + "\n")
    run = [row.split("\t") for row in listing if row.split("\t")[1] != "not run"]
    (out / "cases.list").write_text("".join(f"{out / fields[0]}.cmd {fields[1]}\n" for fields in run))
    in_part = sum(fields[1] == "partial" for fields in run)
    print(f"case-commands: {len(run)} cases written, {in_part} of them checked in part, "
          f"{len(listing) - len(run)} not run, {failed} unreadable")
    return 1 if failed or not listing else 0


if __name__ == "__main__":
    sys.exit(main())
