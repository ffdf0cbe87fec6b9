"""Compares the model-driven cases in a folder with those of an earlier commit, file by file, and names every
APB change by its kind. Ports and link must be equal; an APB change of no known kind fails the run."""

import argparse
import difflib
import pathlib
import subprocess
import sys

SAME_FILES = ("link.hex", "dac.hex", "events.hex", "enable.hex", "format.hex")
ADDRESS_ID = 0x0000
ADDRESS_BIST_CONTROL = 0x0148
ADDRESS_BIST_STATUS = 0x014C
ADDRESS_TABLE_STATE = 0x0150
WRITE, READ, WRITE_ERROR, READ_ERROR = 1, 2, 3, 4


def earlier_text(commit, path):
    done = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    return done.stdout if done.returncode == 0 else None


def earlier_cases(commit, folder):
    done = subprocess.run(["git", "ls-tree", "--name-only", f"{commit}:{folder}"], capture_output=True, text=True, check=True)
    return sorted(name for name in done.stdout.split() if not name.endswith(".rst") and not name.startswith("tile"))


def decode(line):
    value = int(line, 16)
    return value >> 92 & 15, value >> 88 & 15, value >> 72 & 0xFFFF, value >> 32 & 0xFFFF_FFFF, value & 0xFFFF_FFFF


def kind_of_insert(access):
    op, phase, address, data, _ = access
    if (op, phase, address, data) == (WRITE, 0, ADDRESS_TABLE_STATE, 0):
        return "TABLE_STATE = 0 written before the anchor"
    if op == READ and phase == 1 and address in (ADDRESS_TABLE_STATE, ADDRESS_BIST_STATUS):
        return "TABLE_STATE and BIST_STATUS read in phase 1"
    return None


def kind_of_change(old, new, ids):
    old_op, old_phase, old_address, old_data, old_mask = old
    new_op, new_phase, new_address, new_data, new_mask = new
    if (old_phase, old_address, old_mask) != (new_phase, new_address, new_mask):
        return None
    if old_address & 0xFFFC == ADDRESS_ID and old_op == new_op == READ and (old_data, new_data) in ids:
        return f"ID read {old_data:08X} -> {new_data:08X}"
    if old_address & 0xFFFC == ADDRESS_BIST_CONTROL and (old_op, new_op) in ((WRITE_ERROR, WRITE), (READ_ERROR, READ)) \
            and new_data == 0:
        return "0x0148 is BIST_CONTROL, no longer unmapped"
    return None


def compare_case(commit, folder, cases, name, ids):
    """Returns (kinds of change, faults)."""
    kinds = {}
    faults = []
    here = pathlib.Path(cases) / name
    if not here.is_dir():
        return kinds, [f"{name}: missing"]
    for file in SAME_FILES:
        old = earlier_text(commit, f"{folder}/{name}/{file}")
        new = (here / file).read_text() if (here / file).exists() else None
        if old != new:
            faults.append(f"{name}: {file} differs")

    old_apb = earlier_text(commit, f"{folder}/{name}/apb.hex").split()
    new_apb = (here / "apb.hex").read_text().split()
    old_meta = earlier_text(commit, f"{folder}/{name}/meta.hex").split()
    new_meta = (here / "meta.hex").read_text().split()
    if len(old_meta) != len(new_meta) or [line for index, line in enumerate(old_meta) if index != 3] \
            != [line for index, line in enumerate(new_meta) if index != 3]:
        faults.append(f"{name}: meta.hex differs beyond the APB line count")
    if int(new_meta[3], 16) != len(new_apb) - 1:
        faults.append(f"{name}: meta.hex counts {int(new_meta[3], 16)} APB lines, apb.hex holds {len(new_apb) - 1}")

    def note(kind, lines):
        kinds.setdefault(kind, []).extend(lines)

    matcher = difflib.SequenceMatcher(a=old_apb, b=new_apb, autojunk=False)
    for tag, old_first, old_last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        old_lines = [decode(line) for line in old_apb[old_first:old_last]]
        new_lines = [decode(line) for line in new_apb[new_first:new_last]]
        if tag == "replace" and len(old_lines) == len(new_lines):
            for offset, (old, new) in enumerate(zip(old_lines, new_lines)):
                kind = kind_of_change(old, new, ids)
                if kind is None:
                    faults.append(f"{name}: apb.hex line {new_first + offset} changed from {old_apb[old_first + offset]} "
                                  f"to {new_apb[new_first + offset]}")
                else:
                    note(kind, [new_first + offset])
            continue
        if tag == "replace":
            # an insert next to a change: pair the changes from the front, take the rest as inserts
            pairs = [(old, new) for old, new in zip(old_lines, new_lines)]
            paired = [kind_of_change(old, new, ids) for old, new in pairs]
            if all(paired) and len(new_lines) > len(old_lines):
                for offset, kind in enumerate(paired):
                    note(kind, [new_first + offset])
                new_first += len(old_lines)
                new_lines = new_lines[len(old_lines):]
                tag = "insert"
            else:
                faults.append(f"{name}: apb.hex lines {old_first}..{old_last - 1} replaced by {new_first}..{new_last - 1}")
                continue
        if tag == "delete":
            faults.append(f"{name}: apb.hex lines {old_first}..{old_last - 1} of the earlier case removed")
            continue
        for offset, access in enumerate(new_lines):
            kind = kind_of_insert(access)
            if kind is None:
                faults.append(f"{name}: apb.hex line {new_first + offset} added: {new_apb[new_first + offset]}")
            else:
                note(kind, [new_first + offset])
    return kinds, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="the earlier release's commit")
    parser.add_argument("--folder", default="tests/cases", help="the cases' folder in the repository")
    parser.add_argument("--cases", help="the folder of the cases to compare, by default --folder")
    parser.add_argument("--id", action="append", default=[], metavar="OLD:NEW",
                        help="an expected ID read that changes, in hex")
    args = parser.parse_args()
    ids = {tuple(int(value, 16) for value in pair.split(":")) for pair in args.id}
    cases = args.cases or args.folder

    faults = []
    names = earlier_cases(args.commit, args.folder)
    current = sorted(path.name for path in pathlib.Path(cases).iterdir()
                     if path.is_dir() and not path.name.startswith("tile"))
    for name in names:
        kinds, found = compare_case(args.commit, args.folder, cases, name, ids)
        faults += found
        summary = "; ".join(f"{kind} (line{'s' if len(lines) > 1 else ''} {', '.join(map(str, lines))})"
                            for kind, lines in kinds.items())
        print(f"{name}: link and DAC equal; {summary or 'APB equal'}")
    for name in sorted(set(current) - set(names)):
        print(f"{name}: new case")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{len(names)} cases compared with {args.commit}, {len(faults)} faults")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
