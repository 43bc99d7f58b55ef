#!/usr/bin/env python3
# =============================================================================
# kit_update.py : late kit update on a copy of the platform
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

BANNED = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_mux4_1",
    "sg13g2_ebufn_2",
    "sg13g2_ebufn_4",
    "sg13g2_ebufn_8",
    "sg13g2_xnor2_1",
]
RAISED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCALE = 1.10

# Extraction rules number the routing layers from Metal1 up
RULES_LAYERS = {str(index + 1) for index in range(len(RAISED_LAYERS))}
RULES_FILES = ["rcx_patterns.rules", "IHP_rcx_patterns.rules"]
CELL_LEF = "lef/sg13g2_stdcell.lef"
TECH_LEF = "lef/sg13g2_tech.lef"
RC_SETTINGS = "setRC.tcl"
LIBERTY_GLOB = "lib/sg13g2_stdcell_*.lib"

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def scaled(text):
    return f"{float(text) * SCALE:.6g}"


# =============================================================================
# Banned cells
# =============================================================================

def liberty_groups(text):
    """(name, start, end) of every cell group, braces counted."""
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth, position = 0, match.end() - 1
        while True:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces in cell {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
            if depth == 0:
                break
        end = text.find("\n", position)
        yield match.group(1), match.start(), len(text) if end < 0 else end + 1


def strip_liberty(path):
    text = path.read_text()
    removed, kept, cursor = [], [], 0
    for name, start, end in liberty_groups(text):
        if name in BANNED:
            kept.append(text[cursor:start])
            cursor = end
            removed.append(name)
    kept.append(text[cursor:])
    path.write_text("".join(kept))
    return removed


def lef_macros(text):
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$.*?^END\s+\1\s*$\n?", text, re.M | re.S):
        yield match.group(1), match.start(), match.end()


def strip_lef(path):
    text = path.read_text()
    removed, kept, cursor = [], [], 0
    for name, start, end in lef_macros(text):
        if name in BANNED:
            kept.append(text[cursor:start])
            cursor = end
            removed.append(name)
    kept.append(text[cursor:])
    path.write_text("".join(kept))
    return removed


# =============================================================================
# Wire capacitance
# =============================================================================

def tech_lef_values(text):
    """(layer, keyword, start, end) of each capacitance value of a routing layer."""
    for layer in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body_start = layer.start(2)
        pattern = rf"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+({NUMBER})\s*;"
        for value in re.finditer(pattern, layer.group(2), re.M):
            yield layer.group(1), value.group(1), body_start + value.start(2), body_start + value.end(2)


def scale_tech_lef(path):
    text = path.read_text()
    count = 0
    for layer, _, start, end in reversed(list(tech_lef_values(text))):
        if layer in RAISED_LAYERS:
            text = text[:start] + scaled(text[start:end]) + text[end:]
            count += 1
    path.write_text(text)
    return count


def rc_values(text):
    """(layer or kind, start, end) of each capacitance in set_layer_rc and set_wire_rc."""
    for line in re.finditer(r"^\s*(set_layer_rc|set_wire_rc)\b.*$", text, re.M):
        words = line.group()
        target = re.search(r"-layer\s+(\S+)", words)
        kind = target.group(1) if target else ("wire" if line.group(1) == "set_wire_rc" else "")
        for value in re.finditer(rf"-capacitance\s+({NUMBER})", words):
            yield kind, line.start() + value.start(1), line.start() + value.end(1)


def scale_rc_settings(path):
    """Layer values of Metal1 to Metal5, and the wire averages, which the
    router's estimates take where no layer is known."""
    text = path.read_text()
    count = 0
    for kind, start, end in reversed(list(rc_values(text))):
        if kind in RAISED_LAYERS or kind == "wire":
            text = text[:start] + scaled(text[start:end]) + text[end:]
            count += 1
    path.write_text(text)
    return count


def rules_values(text):
    """(layer, start, end) of each capacitance in the extraction rules: the
    coupling and ground columns of every distance table but resistance."""
    layer = kind = None
    in_table = False
    offset = 0
    for line in text.splitlines(keepends=True):
        head = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if head:
            layer, kind = head.group(1), head.group(2)
        elif line.startswith("DIST"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and kind != "RESOVER":
            columns = list(re.finditer(r"\S+", line))
            if len(columns) == 4:
                for column in columns[1:3]:
                    yield layer, offset + column.start(), offset + column.end()
        offset += len(line)


def scale_rules(path):
    text = path.read_text()
    count = 0
    for layer, start, end in reversed(list(rules_values(text))):
        if layer in RULES_LAYERS and float(text[start:end]) != 0.0:
            text = text[:start] + scaled(text[start:end]) + text[end:]
            count += 1
    path.write_text(text)
    return count


# =============================================================================
# Check
# =============================================================================

def compare(problems, what, old_values, new_values, raised):
    if len(old_values) != len(new_values):
        problems.append(f"{what}: {len(new_values)} capacitance values, the kit has {len(old_values)}")
        return
    for (key, old), (new_key, new) in zip(old_values, new_values):
        expected = SCALE if raised(key) else 1.0
        if key != new_key or abs(float(new) - float(old) * expected) > 1e-5 * abs(float(old) * expected) + 1e-30:
            problems.append(f"{what}: {key} capacitance {new}, expected {float(old) * expected:.6g}")


def check(kit, copy):
    problems = []

    # No banned cell anywhere, and the same cells in every view
    lef_cells = {name for name, _, _ in lef_macros((copy / CELL_LEF).read_text())}
    for name in sorted(lef_cells & set(BANNED)):
        problems.append(f"{CELL_LEF}: banned cell {name}")
    libraries = sorted(copy.glob(LIBERTY_GLOB))
    if not libraries:
        problems.append(f"no Liberty file matches {LIBERTY_GLOB}")
    for path in libraries:
        cells = {name for name, _, _ in liberty_groups(path.read_text())}
        for name in sorted(cells & set(BANNED)):
            problems.append(f"{path.relative_to(copy)}: banned cell {name}")
        original = {name for name, _, _ in liberty_groups((kit / path.relative_to(copy)).read_text())}
        if cells != original - set(BANNED):
            problems.append(f"{path.relative_to(copy)}: cells other than the kit's less the banned ones")
    original_lef = {name for name, _, _ in lef_macros((kit / CELL_LEF).read_text())}
    if lef_cells != original_lef - set(BANNED):
        problems.append(f"{CELL_LEF}: cells other than the kit's less the banned ones")

    # Capacitance raised on Metal1 to Metal5 alone
    def values(path, reader, size):
        text = path.read_text()
        return [(item[0] if size == 1 else (item[0], item[1]), text[item[-2]:item[-1]]) for item in reader(text)]

    compare(problems, TECH_LEF, values(kit / TECH_LEF, tech_lef_values, 2), values(copy / TECH_LEF, tech_lef_values, 2),
            lambda key: key[0] in RAISED_LAYERS)
    compare(problems, RC_SETTINGS, values(kit / RC_SETTINGS, rc_values, 1), values(copy / RC_SETTINGS, rc_values, 1),
            lambda key: key in RAISED_LAYERS or key == "wire")
    for name in RULES_FILES:
        old_values = [(layer, text) for layer, text in values(kit / name, rules_values, 1)]
        compare(problems, name, old_values, values(copy / name, rules_values, 1),
                lambda key: key in RULES_LAYERS)
    return problems


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Apply the late kit update to a copy of the platform.")
    parser.add_argument("--platform", required=True, type=Path, help="installed platform folder, never changed")
    parser.add_argument("--out", required=True, type=Path, help="folder of the updated copy")
    parser.add_argument("--check-only", action="store_true", help="check an existing copy against the platform")
    arguments = parser.parse_args()
    kit, copy = arguments.platform.resolve(), arguments.out.resolve()

    required = [CELL_LEF, TECH_LEF, RC_SETTINGS] + RULES_FILES
    missing = [name for name in required if not (kit / name).is_file()]
    if missing:
        print(f"kit_update: the platform lacks {', '.join(missing)}", file=sys.stderr)
        return 1
    if copy == kit or kit in copy.parents:
        print("kit_update: the copy must lie outside the platform", file=sys.stderr)
        return 1

    if not arguments.check_only:
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(kit, copy, symlinks=False)

        for path in sorted(copy.glob(LIBERTY_GLOB)):
            removed = strip_liberty(path)
            print(f"kit_update: {path.relative_to(copy)}: {len(removed)} banned cells removed")
        removed = strip_lef(copy / CELL_LEF)
        print(f"kit_update: {CELL_LEF}: {len(removed)} banned cells removed")
        print(f"kit_update: {TECH_LEF}: {scale_tech_lef(copy / TECH_LEF)} capacitance values raised 10%")
        print(f"kit_update: {RC_SETTINGS}: {scale_rc_settings(copy / RC_SETTINGS)} capacitance values raised 10%")
        for name in RULES_FILES:
            print(f"kit_update: {name}: {scale_rules(copy / name)} capacitance values raised 10%")

    problems = check(kit, copy)
    for problem in problems:
        print(f"kit_update: FAIL {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"kit_update: PASS {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
