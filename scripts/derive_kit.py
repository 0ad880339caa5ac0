#!/usr/bin/env python3
"""The updated kit's views, derived from the installed ones."""

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

BANNED = ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_ebufn_2", "sg13g2_ebufn_4",
          "sg13g2_ebufn_8", "sg13g2_dlygate4sd1_1")
SCALED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FACTOR = Decimal("1.12")

# Sign-off's capacitance factors on one nominal extraction of the installed kit. Each corner's rules
# carry the update's factor times these, so that sign-off, which takes a corner's rules as given,
# times the updated kit's own corner wires. Resistance is not scaled at any corner.
CORNER_FACTORS = (("slow", Decimal("1.12")), ("typical", Decimal("1")), ("fast", Decimal("0.88")))

# The flow's wire values have no TopMetal1 line today; one is scaled if it appears
SETRC_REQUIRED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
WIRE_RC_KINDS = ("-signal", "-clock")

TECH_LEF = "sg13g2_tech.lef"
CELL_LEF = "sg13g2_stdcell.lef"
SETRC = "setRC.tcl"
RULES = "rcx_patterns.rules"
CORNER_RULES = {corner: f"rcx_patterns_{corner}.rules" for corner, _ in CORNER_FACTORS}
MANIFEST = "derive.txt"


class KitError(Exception):
    pass


def fail(path, message):
    raise KitError(f"{path}: {message}")


def read(path):
    try:
        with open(path, newline="") as file:
            return file.read()
    except OSError as error:
        raise KitError(f"{path}: cannot read ({error.strerror})")


def md5(path):
    with open(path, "rb") as file:
        return hashlib.md5(file.read()).hexdigest()


# Numbers

NUMBER = re.compile(r"[+-]?(\d+\.?\d*|\.\d+)(([eE])([+-]?)(\d+))?")


def scale(token, path, factor=FACTOR):
    """The token times the factor, exact, written in the token's own style."""
    match = NUMBER.fullmatch(token)
    if not match:
        fail(path, f"not a number: {token}")
    value = Decimal(token) * factor
    if value == 0:
        return token
    if not match.group(2):
        return format(value.normalize(), "f")
    exponent = value.adjusted()
    mantissa = format(value.scaleb(-exponent).normalize(), "f")
    sign = "-" if exponent < 0 else match.group(4).replace("-", "")
    return f"{mantissa}{match.group(3)}{sign}{abs(exponent):0{len(match.group(5))}d}"


def number(token, path):
    try:
        return Decimal(token)
    except InvalidOperation:
        fail(path, f"not a number: {token}")


def is_scaled(before, after, path, factor=FACTOR):
    return number(after, path) == number(before, path) * factor


# Technology LEF

CAP_TERMS = (
    ("CPERSQDIST", re.compile(r"(\s*CAPACITANCE\s+CPERSQDIST\s+)([^\s;]+)(\s*;.*)", re.S)),
    ("EDGECAPACITANCE", re.compile(r"(\s*EDGECAPACITANCE\s+)([^\s;]+)(\s*;.*)", re.S)),
)


def read_tech_lef(text, path):
    """Routing layers in order with their widths, and the capacitance terms of each layer."""
    lines = text.splitlines(keepends=True)
    routing = []
    terms = {}
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if layer is None:
            match = re.fullmatch(r"LAYER\s+(\S+)\s*", line)
            if match:
                layer, kind, width = match.group(1), None, None
            continue
        if words[0] == "END" and words[1:2] == [layer]:
            if kind == "ROUTING":
                routing.append((layer, width))
            layer = None
            continue
        if words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and width is None:
            width = words[1]
        elif words[0] in ("CAPACITANCE", "EDGECAPACITANCE"):
            for term, pattern in CAP_TERMS:
                match = pattern.fullmatch(line)
                if match:
                    if (layer, term) in terms:
                        fail(path, f"{layer} has {term} twice")
                    terms[(layer, term)] = (index, match)
                    break
            else:
                fail(path, f"line {index + 1} not understood: {line.strip()}")
    if layer is not None:
        fail(path, f"layer {layer} has no END")
    return lines, routing, terms


def check_tech_layers(routing, terms, path):
    names = [name for name, _ in routing]
    for layer in SCALED:
        if layer not in names:
            fail(path, f"routing layer {layer} missing")
        if not any((layer, term) in terms for term, _ in CAP_TERMS):
            fail(path, f"no capacitance term for {layer}")


def derive_tech_lef(path):
    lines, routing, terms = read_tech_lef(read(path), path)
    check_tech_layers(routing, terms, path)
    changes = []
    for (layer, term), (index, match) in sorted(terms.items(), key=lambda item: item[1][0]):
        if layer not in SCALED:
            continue
        after = scale(match.group(2), path)
        lines[index] = match.group(1) + after + match.group(3)
        changes.append((layer, term, match.group(2), after))
    return "".join(lines), routing, changes


def verify_tech_lef(source, output):
    before, _, terms = read_tech_lef(read(source), source)
    after = read(output).splitlines(keepends=True)
    if len(before) != len(after):
        fail(output, "line count differs from the installed file")
    scaled_lines = {index: (layer, term, match) for (layer, term), (index, match) in terms.items() if layer in SCALED}
    patterns = dict(CAP_TERMS)
    for index, (old, new) in enumerate(zip(before, after)):
        if index not in scaled_lines:
            if old != new:
                fail(output, f"line {index + 1} differs from the installed file")
            continue
        layer, term, match = scaled_lines[index]
        other = patterns[term].fullmatch(new)
        if not other or other.group(1) != match.group(1) or other.group(3) != match.group(3):
            fail(output, f"{layer} {term} line reworded")
        if not is_scaled(match.group(2), other.group(2), output):
            fail(output, f"{layer} {term} is {other.group(2)}, not scaled by {FACTOR} from {match.group(2)}")


# Cell LEF

def macro_blocks(lines, path):
    """Line spans of each MACRO, a following blank line included."""
    blocks = []
    name = None
    for index, line in enumerate(lines):
        if name is None:
            match = re.fullmatch(r"MACRO\s+(\S+)\s*", line)
            if match:
                name, start = match.group(1), index
        elif re.fullmatch(rf"END\s+{re.escape(name)}\s*", line):
            end = index + 1
            if end < len(lines) and not lines[end].strip():
                end += 1
            blocks.append((name, start, end))
            name = None
    if name is not None:
        fail(path, f"MACRO {name} has no END")
    return blocks


def derive_cell_lef(path):
    lines = read(path).splitlines(keepends=True)
    blocks = macro_blocks(lines, path)
    removed = {}
    for cell in BANNED:
        spans = [(start, end) for name, start, end in blocks if name == cell]
        if not spans:
            fail(path, f"banned cell {cell} not found")
        removed[cell] = spans
    drop = {index for spans in removed.values() for start, end in spans for index in range(start, end)}
    kept = [line for index, line in enumerate(lines) if index not in drop]
    counts = {cell: (len(spans), sum(end - start for start, end in spans)) for cell, spans in removed.items()}
    return "".join(kept), counts


def verify_cell_lef(source, output):
    before = read(source).splitlines(keepends=True)
    text = read(output)
    after = text.splitlines(keepends=True)
    names = [name for name, _, _ in macro_blocks(after, output)]
    check_no_banned(names, text, output)
    old_blocks = {name: before[start:end] for name, start, end in macro_blocks(before, source) if name not in BANNED}
    new_blocks = {name: after[start:end] for name, start, end in macro_blocks(after, output)}
    if old_blocks != new_blocks:
        fail(output, "kept MACRO blocks differ from the installed file")
    first = min(start for _, start, _ in macro_blocks(before, source))
    if after[:first] != before[:first]:
        fail(output, "header differs from the installed file")


def check_no_banned(names, text, path):
    for cell in BANNED:
        if cell in names or re.search(rf"\b{cell}\b", text):
            fail(path, f"still holds banned cell {cell}")


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
CELL_HEADER = re.compile(r'\s*cell\s*\(\s*"?([^"\s()]+)"?\s*\)\s*')


def liberty_cells(text, path):
    """Name and character span of every cell group, found by brace depth."""
    cells = []
    depth = 0
    statement = 0
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        kind = token.group()
        if kind.startswith("/*"):
            statement = token.end()
        elif kind == ";":
            statement = token.end()
        elif kind == "{":
            if depth == 1:
                match = CELL_HEADER.fullmatch(text, statement, token.start())
                if match:
                    cell = (match.group(1), statement + len(match.group(0)) - len(match.group(0).lstrip()))
            depth += 1
            statement = token.end()
        elif kind == "}":
            depth -= 1
            if depth < 0:
                fail(path, f"unbalanced closing brace at line {text.count(chr(10), 0, token.start()) + 1}")
            if depth == 1 and cell:
                cells.append((cell[0], cell[1], token.end()))
                cell = None
            statement = token.end()
    if depth != 0:
        fail(path, f"braces unbalanced at the end of the file (depth {depth})")
    headers = len(re.findall(r"^\s*cell\s*\(", text, re.M))
    if headers != len(cells):
        fail(path, f"{headers} cell headers but {len(cells)} cell groups found at library level")
    return cells


def whole_lines(text, start, end, path):
    """The span widened to whole lines, which must hold nothing else."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end:line_end].strip():
        fail(path, f"a cell group shares a line with other text at line {text.count(chr(10), 0, start) + 1}")
    return line_start, line_end


def derive_liberty(path):
    text = read(path)
    cells = liberty_cells(text, path)
    spans = []
    counts = {}
    for cell in BANNED:
        found = [(start, end) for name, start, end in cells if name == cell]
        if not found:
            fail(path, f"banned cell {cell} not found")
        lines = 0
        for start, end in found:
            start, end = whole_lines(text, start, end, path)
            spans.append((start, end))
            lines += text.count("\n", start, end)
        counts[cell] = (len(found), lines)
    kept = []
    position = 0
    for start, end in sorted(spans):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), counts


def verify_liberty(source, output):
    before = read(source)
    after = read(output)
    old_cells = liberty_cells(before, source)
    new_cells = liberty_cells(after, output)
    check_no_banned([name for name, _, _ in new_cells], after, output)
    old_kept = [(name, before[start:end]) for name, start, end in old_cells if name not in BANNED]
    new_kept = [(name, after[start:end]) for name, start, end in new_cells]
    if old_kept != new_kept:
        fail(output, "kept cell groups differ from the installed file")
    if before[:old_cells[0][1]] != after[:new_cells[0][1]] or before[old_cells[-1][2]:] != after[new_cells[-1][2]:]:
        fail(output, "library header or tail differs from the installed file")


# Wire values for layout

def setrc_commands(text, path):
    """Each scaled command's key with its line and the position of its -capacitance value."""
    lines = text.splitlines(keepends=True)
    commands = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if line.rstrip().endswith("\\"):
            fail(path, f"line {index + 1} continues on the next, which is not handled")
        key = None
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            if layer in SCALED:
                key = layer
        elif words[0] == "set_wire_rc":
            kinds = [kind for kind in WIRE_RC_KINDS if kind in words]
            if len(kinds) != 1:
                fail(path, f"line {index + 1}: set_wire_rc without one of {' '.join(WIRE_RC_KINDS)}")
            key = f"set_wire_rc {kinds[0]}"
        if key is None:
            continue
        values = list(re.finditer(r"(?<=\s)-capacitance\s+(\S+)", line))
        if len(values) != 1:
            fail(path, f"line {index + 1}: expected one -capacitance value")
        if key in commands:
            fail(path, f"{key} set twice")
        commands[key] = (index, values[0])
    for key in list(SETRC_REQUIRED) + [f"set_wire_rc {kind}" for kind in WIRE_RC_KINDS]:
        if key not in commands:
            fail(path, f"no -capacitance for {key}")
    return lines, commands


def derive_setrc(path):
    lines, commands = setrc_commands(read(path), path)
    changes = []
    for key, (index, match) in sorted(commands.items(), key=lambda item: item[1][0]):
        line = lines[index]
        after = scale(match.group(1), path)
        lines[index] = line[:match.start(1)] + after + line[match.end(1):]
        changes.append((key, match.group(1), after))
    return "".join(lines), changes


def verify_setrc(source, output):
    before, commands = setrc_commands(read(source), source)
    after = read(output).splitlines(keepends=True)
    if len(before) != len(after):
        fail(output, "line count differs from the installed file")
    scaled_lines = {index: (key, match) for key, (index, match) in commands.items()}
    for index, (old, new) in enumerate(zip(before, after)):
        if index not in scaled_lines:
            if old != new:
                fail(output, f"line {index + 1} differs from the installed file")
            continue
        key, match = scaled_lines[index]
        head, tail = old[:match.start(1)], old[match.end(1):]
        value = new[len(head):len(new) - len(tail)]
        if not new.startswith(head) or not new.endswith(tail) or not value or value.split() != [value]:
            fail(output, f"{key}: line changed outside its -capacitance value")
        if not is_scaled(match.group(1), value, output):
            fail(output, f"{key} -capacitance is {value}, not scaled by {FACTOR} from {match.group(1)}")


# Extraction rules

SECTION = re.compile(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*")
TABLE = re.compile(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)(?:\s+UNDER\s+(\d+))?\s*")
DIST = re.compile(r"DIST\s+count\s+(\d+)\s+width\s+(\S+)\s*")
RULES_OTHER = re.compile(r"\s*|Extraction Rules for OpenRCX\s*|DIAGMODEL\s+\S+\s*|LayerCount\s+\d+\s*"
                         r"|DensityRate\s.*|DensityModel\s+\d+\s*|END\s+DensityModel\s+\d+\s*"
                         r"|WIDTH\s+Table\s+\d+\s+entries:.*", re.S)


def read_rules(text, path):
    """Layer count and tables; a table is (metal, name, width, rows) with rows as (line, fields)."""
    lines = text.splitlines(keepends=True)
    layer_count = None
    tables = []
    table = None
    rows = None
    for index, line in enumerate(lines):
        if rows is not None:
            if line.split() == ["END", "DIST"]:
                if len(rows) != count:
                    fail(path, f"line {index + 1}: {len(rows)} rows where DIST count is {count}")
                tables.append((table[0], table[1], width, rows))
                table = rows = None
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(path, f"line {index + 1}: a table row of {len(fields)} fields")
            for field in fields:
                number(field, path)
            rows.append((index, fields))
            continue
        match = TABLE.fullmatch(line)
        if match:
            table = (int(match.group(1)), " ".join(line.split()[2:]))
            continue
        match = DIST.fullmatch(line)
        if match:
            if table is None:
                fail(path, f"line {index + 1}: DIST outside a table")
            count, width, rows = int(match.group(1)), match.group(2), []
            continue
        if SECTION.fullmatch(line):
            table = None
            continue
        if not RULES_OTHER.fullmatch(line):
            fail(path, f"line {index + 1} not understood: {line.strip()}")
        if line.startswith("LayerCount"):
            layer_count = int(line.split()[1])
    if rows is not None:
        fail(path, "a table has no END DIST")
    if layer_count is None:
        fail(path, "no LayerCount")
    return lines, layer_count, tables


def capacitance_table(table):
    return not table[1].startswith("RESOVER")


def check_rules_layers(layer_count, tables, routing, path, tech_path):
    """Metal n of the rules is the n-th routing layer of the technology LEF."""
    if layer_count != len(routing):
        fail(path, f"LayerCount {layer_count} but {len(routing)} routing layers in {tech_path}")
    for metal, name, width, _ in tables:
        if not 1 <= metal <= layer_count:
            fail(path, f"table Metal {metal} {name} beyond LayerCount {layer_count}")
        lef_width = routing[metal - 1][1]
        if lef_width is None or float(width) != float(lef_width):
            fail(path, f"Metal {metal} {name} has width {width}, but {routing[metal - 1][0]} is {lef_width} wide")
    for layer in SCALED:
        metal = rules_index(routing, layer)
        if not any(table[0] == metal and capacitance_table(table) and table[3] for table in tables):
            fail(path, f"no capacitance tables for {layer} (Metal {metal})")


def rules_index(routing, layer):
    return [name for name, _ in routing].index(layer) + 1


def scaled_metals(routing):
    return {rules_index(routing, layer) for layer in SCALED}


def rules_factors(routing, corner_factor=Decimal("1")):
    """Capacitance factor of each metal's tables: the corner's, and the update's on top on Metal1 to TopMetal1."""
    metals = scaled_metals(routing)
    return {metal: corner_factor * (FACTOR if metal in metals else 1) for metal in range(1, len(routing) + 1)}


def derive_rules(path, routing, tech_path, factors):
    lines, layer_count, tables = read_rules(read(path), path)
    check_rules_layers(layer_count, tables, routing, path, tech_path)
    counts = {}
    for metal, name, _, rows in tables:
        factor = factors[metal]
        if factor == 1 or not capacitance_table((metal, name)):
            continue
        for index, fields in rows:
            pieces = re.split(r"(\s+)", lines[index])
            positions = [position for position, piece in enumerate(pieces) if piece and not piece.isspace()]
            for column in (1, 2):
                position = positions[column]
                after = scale(pieces[position], path, factor)
                if after != pieces[position]:
                    counts[metal] = counts.get(metal, 0) + 1
                pieces[position] = after
            lines[index] = "".join(pieces)
    return "".join(lines), counts


def verify_rules(source, output, factors):
    before, _, tables = read_rules(read(source), source)
    after, _, new_tables = read_rules(read(output), output)

    def layout(tables):
        return [(metal, name, width, [index for index, _ in rows]) for metal, name, width, rows in tables]

    if len(before) != len(after) or layout(tables) != layout(new_tables):
        fail(output, "lines or tables differ from the installed file")
    row_lines = set()
    for (metal, name, _, rows), (_, _, _, new_rows) in zip(tables, new_tables):
        factor = factors[metal]
        scaled = factor != 1 and capacitance_table((metal, name))
        for (index, fields), (_, other) in zip(rows, new_rows):
            row_lines.add(index)
            if not scaled:
                if before[index] != after[index]:
                    fail(output, f"Metal {metal} {name} line {index + 1} changed, but this table is kept as installed")
                continue
            if fields[0] != other[0] or fields[3] != other[3]:
                fail(output, f"Metal {metal} {name} line {index + 1}: distance or resistance changed")
            for column in (1, 2):
                if not is_scaled(fields[column], other[column], output, factor):
                    fail(output, f"Metal {metal} {name} line {index + 1}: {other[column]} not scaled by {factor}"
                                 f" from {fields[column]}")
    for index, (old_line, new_line) in enumerate(zip(before, after)):
        if index not in row_lines and old_line != new_line:
            fail(output, f"line {index + 1} differs from the installed file")


def representative(path, routing):
    """Each layer's isolated wire over the substrate: the last row of its OVER 0 table, in the file's words."""
    _, _, tables = read_rules(read(path), path)
    values = {}
    for metal, name, _, rows in tables:
        if name == "OVER 0" and rows:
            values[routing[metal - 1][0]] = rows[-1][1][2]
    return values


# Whole run

def outputs(liberties):
    return ([TECH_LEF, CELL_LEF] + [os.path.basename(path) for path in liberties] + [SETRC, RULES]
            + [CORNER_RULES[corner] for corner, _ in CORNER_FACTORS])


def verify(args, folder):
    _, routing, _ = read_tech_lef(read(args.tech_lef), args.tech_lef)
    verify_tech_lef(args.tech_lef, os.path.join(folder, TECH_LEF))
    verify_cell_lef(args.cell_lef, os.path.join(folder, CELL_LEF))
    for path in args.lib:
        verify_liberty(path, os.path.join(folder, os.path.basename(path)))
    verify_setrc(args.setrc, os.path.join(folder, SETRC))
    verify_rules(args.rules, os.path.join(folder, RULES), rules_factors(routing))
    for corner, factor in CORNER_FACTORS:
        verify_rules(args.rules, os.path.join(folder, CORNER_RULES[corner]), rules_factors(routing, factor))


def derive(args):
    """The derived texts and what changed, with every input checked on the way."""
    tech_text, routing, tech_changes = derive_tech_lef(args.tech_lef)
    cell_text, cell_counts = derive_cell_lef(args.cell_lef)
    liberties = [(path, *derive_liberty(path)) for path in args.lib]
    setrc_text, setrc_changes = derive_setrc(args.setrc)
    rules_text, rules_counts = derive_rules(args.rules, routing, args.tech_lef, rules_factors(routing))
    corner_texts = [derive_rules(args.rules, routing, args.tech_lef, rules_factors(routing, factor))[0]
                    for _, factor in CORNER_FACTORS]
    texts = [tech_text, cell_text] + [text for _, text, _ in liberties] + [setrc_text, rules_text] + corner_texts
    removed = [(CELL_LEF, cell_counts)] + [(os.path.basename(path), counts) for path, _, counts in liberties]
    return texts, routing, tech_changes, setrc_changes, rules_counts, removed


def write(args, derived):
    texts, routing, tech_changes, setrc_changes, rules_counts, removed = derived
    names = outputs(args.lib)
    staging = os.path.join(args.out, ".staging")
    os.makedirs(staging, exist_ok=True)

    # A failed check leaves no derived kit behind, only the staged files to look at
    for name in names + [MANIFEST]:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    for name, text in zip(names, texts):
        with open(os.path.join(staging, name), "w", newline="") as file:
            file.write(text)

    verify(args, staging)

    for name in names:
        os.replace(os.path.join(staging, name), os.path.join(args.out, name))
    os.rmdir(staging)

    installed = representative(args.rules, routing)
    scaled = representative(os.path.join(args.out, RULES), routing)
    inputs = [args.tech_lef, args.cell_lef] + args.lib + [args.setrc, args.rules]
    record = [
        "Written by scripts/derive_kit.py from the installed kit. Do not edit.",
        "",
        f"Wire capacitance factor {FACTOR} on {' '.join(SCALED)}. Vias, TopMetal2 and resistance as installed,"
        " but for the corner rules below.",
        f"Cells removed: {' '.join(BANNED)}.",
        "",
        "Inputs",
    ]
    record += [f"  {md5(path)}  {path}" for path in inputs]
    record += ["", "Outputs"]
    record += [f"  {md5(os.path.join(args.out, name))}  {name}" for name in names]
    record += ["", f"{TECH_LEF}: capacitance terms"]
    record += [f"  {layer:<10} {term:<16} {old:>12} -> {new}" for layer, term, old, new in tech_changes]
    record += ["", f"{SETRC}: -capacitance"]
    record += [f"  {key:<19} {old:>12} -> {new}" for key, old, new in setrc_changes]
    record += ["", f"{RULES}: nonzero capacitance values scaled in the OVER, UNDER, DIAGUNDER and OVER-UNDER"
               " tables, then the last row of OVER 0 (isolated wire over the substrate)"]
    for metal, (layer, _) in enumerate(routing, start=1):
        record.append(f"  Metal {metal} {layer:<10} {rules_counts.get(metal, 0):>5} values"
                      f"   {installed.get(layer, '-'):>12} -> {scaled.get(layer, '-')}")
    record += ["  RESOVER tables (resistance) are kept as installed on every layer.", ""]
    record.append("Corner rules for sign-off: the installed rules with sign-off's corner factor on every layer's"
                  f" capacitance and {FACTOR} more on {' '.join(SCALED)}, then the last row of OVER 0")
    for corner, factor in CORNER_FACTORS:
        factors = rules_factors(routing, factor)
        corner_values = representative(os.path.join(args.out, CORNER_RULES[corner]), routing)
        record.append(f"  {CORNER_RULES[corner]} (corner factor {factor})")
        for metal, (layer, _) in enumerate(routing, start=1):
            record.append(f"    Metal {metal} {layer:<10} x {factors[metal]:<8}"
                          f" {installed.get(layer, '-'):>12} -> {corner_values.get(layer, '-')}")
    record.append("")
    record.append("Cells removed (groups, lines)")
    for name, counts in removed:
        record.append(f"  {name}")
        record += [f"    {cell:<22} {groups} {lines}" for cell, (groups, lines) in counts.items()]
    with open(os.path.join(args.out, MANIFEST), "w") as file:
        file.write("\n".join(record) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a cell Liberty file, once for each")
    parser.add_argument("--setrc", required=True, help="the flow's wire values")
    parser.add_argument("--rules", required=True, help="the extraction rules")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="folder for the derived files")
    group.add_argument("--check", metavar="FOLDER", help="only check derived files already in FOLDER")
    args = parser.parse_args()

    try:
        derived = derive(args)
        if args.check:
            verify(args, args.check)
            print(f"derive_kit: {args.check} checked against the installed kit")
        else:
            write(args, derived)
            print(f"derive_kit: {args.out} written and checked")
    except KitError as error:
        print(f"derive_kit: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
