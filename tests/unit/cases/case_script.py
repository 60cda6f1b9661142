#!/usr/bin/env python3
# Directed cases as scripts for the engine and cache testbench

import argparse
import sys
from pathlib import Path

INBOUND = {"SNP_DATA": 1, "SNP_INV": 2, "SNP_CUR": 3, "GO": 4, "GO_FLIP": 5, "MEM_RD": 6, "MEM_WR": 7}
OUTBOUND = {"RSP_I": 1, "RSP_S": 2, "RSP_I_FWD_M": 3, "RSP_S_FWD_M": 4, "RSP_CUR": 5, "RD_SHARED": 6,
            "RD_OWN": 7, "FLIP_REQ": 8, "BIAS_HOST": 9, "MEM_DATA": 10, "CMP": 11, "RSP_CUR_FWD_M": 12,
            "RD_CUR": 13}
DEVICE_MESSAGES = {6, 7, 8, 9, 10, 11, 13}
FORWARDING = {3, 4, 12}
# A current read is a thread read with its current flag set, which the testbench sends as kind 4
KINDS = {"read": 0, "write": 1, "flip": 2, "current": 4}
NONE = 0xFFFF

# Each case that names its victim passes gets them where it names them: the testbench holds the
# bank's cache_free low from each thread operation of the bank until the case's victim line, so
# that the victim pass that the operation schedules waits. Host requests wait for cache_free too,
# so the hold is lifted for each MEM_RD and MEM_WR. The case below has no victim line but needs its
# victim pass where the models' case runner runs it, before the next thread operation of the bank.
PLACED_UNNAMED = {"spec_tag_snoop_before_victim"}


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


def corrupt_word(given):
    if "corrupt" not in given:
        return NONE
    word = number(given["corrupt"])
    if not 0 <= word <= 15:
        raise CaseError("corrupt names a word 0 to 15")
    return word


def lines_named(text):
    """Every line address that a case names."""
    found = set()
    for row in text.splitlines():
        words = row.split("#", 1)[0].split()
        if words[:1] in (["word"], ["contents"]) and len(words) > 1:
            found.add(number(words[1]))
        for word in words:
            if word.startswith("line="):
                found.add(number(word[5:]))
    return found


def translate(path):
    """Return the script lines of one case and its title."""
    script = []
    title = None
    named = any(line.split("#", 1)[0].split()[:1] == ["victim"] for line in path.read_text().splitlines())

    # A preloaded word with DEV S, E or M is placed in its set, as a pass that leaves it so would
    # leave it, when no other line of that set appears in the case. The models keep no set for a
    # preloaded word, so a set placed under another line's operation would part from them.
    try:
        mentioned = lines_named(path.read_text())
    except CaseError as problem:
        raise CaseError(f"{path}: {problem}")
    placed = named or path.stem in PLACED_UNNAMED
    free = 0xFF

    def set_free(bank, value):
        nonlocal free
        new = (free | (1 << bank)) if value else (free & ~(1 << bank))
        if new != free:
            free = new
            script.append(f"V {free:02x}")

    # Place the sets once every preload is in, since the contents of a line may come after its word
    placed_lines = []

    for number_of_line, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        if placed_lines and words[0] not in ("word", "contents"):
            script.extend(f"PL {line:04x}" for line in placed_lines)
            placed_lines = []
        try:
            verb = words[0]
            if title is None:
                if verb != "name":
                    raise CaseError("the first line must be 'name <text>'")
                title = text.split("name", 1)[1].strip()
                continue

            if verb == "word":
                line = number(words[1])
                word = word_from_keys(keys(words[2:]))
                alone = all(other == line or (other & 0x3FF) != (line & 0x3FF) for other in mentioned)
                script.append(f"W {line:04x} {word:05x}")
                if alone and (word >> 16) != 0:
                    placed_lines.append(line)
            elif verb == "contents":
                given = keys(words[2:])
                script.append(f"P {number(words[1]):04x} {number(need(given, 'version')):03x} "
                              f"{number(need(given, 'writer')):x} {corrupt_word(given):04x}")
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
                    if placed and code in (6, 7):
                        set_free(line & 7, True)
                body = (packed[0] << 48) | packed[1]
                script.append(f"F {body >> 64:08x} {(body >> 32) & 0xFFFFFFFF:08x} {body & 0xFFFFFFFF:08x}")
            elif verb == "flit" and len(words) >= 3 and words[1] == "data":
                given = keys(words[2:])
                line = number(need(given, "line"))
                address = number(given.get("address", str(line)))
                script.append(f"D {line:04x} {number(need(given, 'version')):03x} {number(need(given, 'writer')):x} "
                              f"{corrupt_word(given):04x} {address:04x}")
            elif verb == "flit" and len(words) == 3 and words[1] == "idle":
                script.append(f"I {number(words[2])}")
            elif verb == "credit" and len(words) == 1:
                script.append("R")
            elif verb == "snp_cur" and len(words) in (2, 3) and words[1] in ("enable", "disable"):
                at = number(need(keys(words[2:]), "at")) if len(words) == 3 else 0xFFFFFFFF
                script.append(f"S {int(words[1] == 'enable')} {at:08x}")
            elif verb in ("stall", "resume") and len(words) == 2:
                bank = number(need(keys(words[1:]), "bank"))
                if not 0 <= bank < 8:
                    raise CaseError("bank is 0 to 7")
                script.append(f"H {bank} {int(verb == 'stall')}")
            elif verb == "op":
                if len(words) != 4 or words[2] not in KINDS:
                    raise CaseError("op <t> <read|write|flip|current> line=<n>")
                line = number(need(keys(words[3:]), "line"))
                if placed and not named:
                    set_free(line & 7, True)
                if placed:
                    set_free(line & 7, False)
                script.append(f"O {number(words[1])} {KINDS[words[2]]} {line:04x}")
            elif verb == "timeout":
                script.append(f"T {number(words[1])} {number(need(keys(words[2:]), 'slot'))}")
            elif verb == "victim":
                line = number(need(keys(words[1:]), "line"))
                set_free(line & 7, True)
                script.append(f"VL {line:04x}")
                set_free(line & 7, False)
            elif verb == "expect" and len(words) >= 2:
                kind = words[1]
                if kind == "answer":
                    code = opcode(words[2], OUTBOUND)
                    given = keys(words[3:])
                    version = number(given.get("version", str(NONE)))
                    writer = number(given.get("writer", "0"))
                    if "version" in given and code not in FORWARDING:
                        raise CaseError("version= only on a forwarding answer")
                    script.append(f"XA {code:x} {number(need(given, 'line')):04x} {int(code in FORWARDING)} "
                                  f"{version:04x} {writer:x}")
                elif kind == "message":
                    code = opcode(words[2], OUTBOUND)
                    if code not in DEVICE_MESSAGES:
                        raise CaseError(f"message {words[2]} is not sent by the device")
                    given = keys(words[3:])
                    version = number(given.get("version", str(NONE)))
                    writer = number(given.get("writer", "0"))
                    if "version" in given and code != 10:
                        raise CaseError("version= only on MEM_DATA")
                    script.append(f"XM {code:x} {number(need(given, 'tag')):02x} {number(need(given, 'line')):04x} "
                                  f"{version:04x} {writer:x}")
                elif kind == "log":
                    given = keys(words[2:])
                    class_code = number(need(given, "class"))
                    thread = number(need(given, "thread"))
                    code = opcode(need(given, "opcode"), INBOUND)
                    state = word_from_text(need(given, "state"))
                    line = number(need(given, "line"))
                    detail = number(need(given, "detail"))
                    index = number(need(given, "index"))
                    first = (class_code << 28) | (thread << 24) | (code << 20) | state
                    script.append(f"XL {first:08x} {(line << 16) | detail:08x} {index:08x}")
                elif kind == "nolog":
                    script.append("XN")
                elif kind == "current":
                    given = keys(words[2:])
                    source = need(given, "source")
                    if source not in ("cache", "memory"):
                        raise CaseError("source is cache or memory")
                    script.append(f"XC {number(need(given, 'line')):04x} {int(source == 'cache')} "
                                  f"{number(given.get('hit', str(NONE))):04x} "
                                  f"{number(given.get('version', str(NONE))):04x} "
                                  f"{number(given.get('thread', str(NONE))):04x}")
                elif kind == "register":
                    if len(words) != 4:
                        raise CaseError("expect register <address> value=<n>")
                    script.append(f"XR {number(words[2]):04x} {number(need(keys(words[3:]), 'value')):08x}")
                elif kind == "word":
                    script.append(f"XW {number(words[2]):04x} {word_from_keys(keys(words[3:])):05x}")
                else:
                    raise CaseError(f"unknown expectation '{kind}'")
            else:
                raise CaseError(f"unknown event '{verb}'")
        except (CaseError, IndexError, ValueError) as problem:
            raise CaseError(f"{path}:{number_of_line}: {problem}")
    if title is None or not any(line.startswith("X") for line in script):
        raise CaseError(f"{path}: no name or no expectation")
    if free != 0xFF:
        script.append("V ff")
    script.append("END")
    return title, script


def main():
    parser = argparse.ArgumentParser(description="Write each directed case as a script of the cache case testbench")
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
            _, script = translate(path)
        except CaseError as problem:
            print(f"case-script: FAIL {problem}")
            failed += 1
            continue
        (out / f"{path.stem}.cmd").write_text("\n".join(script) + "\n")
        listing.append(path.stem)
    (out / "cases.list").write_text("".join(f"{out / stem}.cmd\n" for stem in listing))
    print(f"case-script: {len(listing)} cases written, {failed} unreadable")
    return 1 if failed or not listing else 0


if __name__ == "__main__":
    sys.exit(main())
