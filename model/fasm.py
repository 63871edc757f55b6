#!/usr/bin/env python3
"""Assembler for Fluorite-DSP control words."""

import argparse
import ast
import operator
import os
import re
import sys

FIELDS = {
    "seq": (62, 2), "loop_len": (56, 6), "loop_count": (48, 8),
    "xagu_ar": (46, 2), "xagu_op": (44, 2), "xagu_upd": (42, 2),
    "yagu_ar": (40, 2), "yagu_op": (38, 2), "yagu_upd": (36, 2),
    "mac0_op": (34, 2), "mac0_acc": (33, 1), "mac1_op": (31, 2), "mac1_acc": (30, 1),
    "switch": (26, 4), "alu_op": (22, 4), "alu_d": (20, 2), "alu_b": (18, 2),
    "alu_lanes": (16, 2), "alu_sat": (15, 1),
    "pack_op": (13, 2), "pack_src": (11, 2), "pack_shift": (6, 5),
    "push": (5, 1), "push_last": (4, 1), "half_op": (2, 2), "half_sel": (0, 2),
}

AGU_OPS = {"read0": 1, "read1": 2, "write": 3, "upd": 0}
AGU_UPDATES = {"step": 1, "jump": 2, "reload": 3}
MAC_OPS = {"load": 1, "add": 2, "sub": 3}
ALU_OPS = {
    "add": 1, "sub": 2, "min": 3, "max": 4, "absd": 5, "sad": 6, "move": 7, "clear": 8,
    "loadx": 9, "loady": 10, "neg": 11, "shr": 12, "addx": 13, "subx": 14, "addy": 15,
}
ALU_TWO_SOURCES = {"add", "sub", "min", "max", "absd", "move"}
LANES = {"l40": 0, "l32": 1, "l16": 2, "l8": 3}
PACK_OPS = {"pack16": 1, "pack8": 2, "pack32": 3}
HALVES = {"x0": 0, "x1": 1, "y0": 2, "y1": 3}
ACCUMULATORS = {"a0": 0, "a1": 1, "a2": 2, "a3": 3}

BINARY = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod, ast.LShift: operator.lshift,
    ast.RShift: operator.rshift, ast.BitAnd: operator.and_, ast.BitOr: operator.or_,
    ast.BitXor: operator.xor,
}


class AsmError(Exception):
    pass


def evaluate(text, symbols):
    """Integer expression with symbols, + - * // % << >> & | ^ and parentheses."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise AsmError("unknown symbol '%s'" % node.id)
            return symbols[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ~walk(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY:
            return BINARY[type(node.op)](walk(node.left), walk(node.right))
        raise AsmError("bad expression '%s'" % text)
    try:
        return walk(ast.parse(text.strip(), mode="eval"))
    except SyntaxError:
        raise AsmError("bad expression '%s'" % text)


def set_field(fields, name, value):
    lsb, width = FIELDS[name]
    if not 0 <= value < (1 << width):
        raise AsmError("%s = %d does not fit in %d bits" % (name, value, width))
    if name in fields and fields[name] != value:
        raise AsmError("field %s given twice" % name)
    fields[name] = value


def word_of(fields):
    word = 0
    for name, value in fields.items():
        word |= value << FIELDS[name][0]
    return word


def encode_slot(slot, address, symbols, fields):
    head, _, arguments = slot.partition(" ")
    head = head.lower()
    arguments = arguments.strip()
    if "," in arguments:
        rest = [a.strip() for a in arguments.split(",")]
    else:
        rest = arguments.split()

    if head == "nop":
        return
    if head == "halt":
        set_field(fields, "seq", 2)
        return
    if head == "loop":
        if len(rest) != 2:
            raise AsmError("loop needs END, PASSES")
        end = evaluate(rest[0], symbols)
        passes = evaluate(rest[1], symbols)
        length = end - (address + 2)
        if not 0 <= length <= 63:
            raise AsmError("loop end %d is not 2 to 65 words after the loop word" % end)
        if not 1 <= passes <= 256:
            raise AsmError("loop passes %d not in 1 to 256" % passes)
        set_field(fields, "seq", 1)
        set_field(fields, "loop_len", length)
        set_field(fields, "loop_count", passes - 1)
        return
    if head in ("x", "y"):
        prefix = "xagu" if head == "x" else "yagu"
        if len(rest) not in (2, 3) or rest[0] not in AGU_OPS:
            raise AsmError("expected '%s read0|read1|write|upd arN [step|jump|reload]'" % head)
        register = re.fullmatch(r"ar([0-3])", rest[1].lower())
        if not register:
            raise AsmError("bad address register '%s'" % rest[1])
        set_field(fields, prefix + "_ar", int(register.group(1)))
        set_field(fields, prefix + "_op", AGU_OPS[rest[0]])
        if len(rest) == 3:
            if rest[2] not in AGU_UPDATES:
                raise AsmError("bad update '%s'" % rest[2])
            set_field(fields, prefix + "_upd", AGU_UPDATES[rest[2]])
        elif rest[0] == "upd":
            raise AsmError("'upd' needs an update")
        return
    if head in ("mac0", "mac1"):
        if len(rest) != 2 or rest[0] not in MAC_OPS:
            raise AsmError("expected '%s load|add|sub aN'" % head)
        owned = ("a0", "a1") if head == "mac0" else ("a2", "a3")
        if rest[1] not in owned:
            raise AsmError("%s owns %s and %s" % (head, owned[0], owned[1]))
        set_field(fields, head + "_op", MAC_OPS[rest[0]])
        set_field(fields, head + "_acc", owned.index(rest[1]))
        return
    if head == "sw":
        set_field(fields, "switch", evaluate(" ".join(rest), symbols))
        return
    if head == "alu":
        if not rest or rest[0] not in ALU_OPS:
            raise AsmError("unknown ALU operation in '%s'" % slot)
        name = rest[0]
        operands = [t for t in rest[1:] if t in ACCUMULATORS]
        options = [t for t in rest[1:] if t not in ACCUMULATORS]
        wanted = 2 if name in ALU_TWO_SOURCES else 1
        if name == "move":
            wanted = 2
        if len(operands) != wanted:
            raise AsmError("alu %s takes %d accumulator(s)" % (name, wanted))
        set_field(fields, "alu_op", ALU_OPS[name])
        set_field(fields, "alu_d", ACCUMULATORS[operands[0]])
        if wanted == 2:
            set_field(fields, "alu_b", ACCUMULATORS[operands[1]])
        for option in options:
            if option in LANES:
                set_field(fields, "alu_lanes", LANES[option])
            elif option == "sat":
                set_field(fields, "alu_sat", 1)
            elif option == "wrap":
                set_field(fields, "alu_sat", 0)
            else:
                raise AsmError("bad ALU option '%s'" % option)
        return
    if head in PACK_OPS:
        if len(rest) != 2:
            raise AsmError("expected '%s SRC SHIFT'" % head)
        source = rest[0]
        source = ACCUMULATORS[source] if source in ACCUMULATORS else evaluate(source, symbols)
        set_field(fields, "pack_op", PACK_OPS[head])
        set_field(fields, "pack_src", source)
        set_field(fields, "pack_shift", evaluate(rest[1], symbols))
        return
    if head == "push":
        set_field(fields, "push", 1)
        if rest == ["last"]:
            set_field(fields, "push_last", 1)
        elif rest:
            raise AsmError("expected 'push' or 'push last'")
        return
    if head in ("claim", "release"):
        if len(rest) != 1 or rest[0] not in HALVES:
            raise AsmError("expected '%s x0|x1|y0|y1'" % head)
        set_field(fields, "half_op", 2 if head == "claim" else 1)
        set_field(fields, "half_sel", HALVES[rest[0]])
        return
    if head == "field":
        for assignment in rest:
            name, _, value = assignment.partition("=")
            if name not in FIELDS:
                raise AsmError("unknown field '%s'" % name)
            set_field(fields, name, evaluate(value, symbols))
        return
    raise AsmError("unknown slot '%s'" % slot)


def strip_comment(line):
    return line.split("#", 1)[0].rstrip()


def expand(lines, filename):
    """Flat (text, line number) list: macros applied and .rep blocks unrolled.

    In a macro body '\\NAME' is an argument and '\\@' a number unique to each expansion.
    Each .rep pass starts with '.equ REP n'.
    """
    macros = {}
    counter = [0]
    source = []
    definition = None
    numbered = []
    for number, raw in enumerate(lines, 1):
        text = strip_comment(raw).strip()
        include = re.fullmatch(r'\.include\s+"([^"]+)"', text)
        if include:
            path = os.path.join(os.path.dirname(filename), include.group(1))
            try:
                with open(path) as included:
                    numbered += [(strip_comment(line).strip(), number) for line in included]
            except OSError as error:
                raise AsmError("%s:%d: %s" % (filename, number, error))
            continue
        numbered.append((text, number))
    for text, number in numbered:
        if definition is not None:
            if text == ".endm":
                macros[definition[0]] = (definition[1], definition[2])
                definition = None
            else:
                definition[2].append((text, number))
            continue
        if text.startswith(".macro"):
            parts = text[6:].replace(",", " ").split()
            if not parts:
                raise AsmError("%s:%d: .macro needs a name" % (filename, number))
            definition = (parts[0], parts[1:], [], number)
            continue
        source.append((text, number))
    if definition is not None:
        raise AsmError("%s:%d: .macro without .endm" % (filename, definition[3]))

    def walk(items, depth):
        if depth > 16:
            raise AsmError("%s: macros or .rep nested too deep" % filename)
        result = []
        n = 0
        while n < len(items):
            text, number = items[n]
            n += 1
            if text.startswith(".rep"):
                level = 1
                body = []
                while n < len(items):
                    inner = items[n][0]
                    n += 1
                    if inner.startswith(".rep"):
                        level += 1
                    elif inner == ".endr":
                        level -= 1
                        if level == 0:
                            break
                    body.append(items[n - 1])
                if level:
                    raise AsmError("%s:%d: .rep without .endr" % (filename, number))
                result.append(("rep", text[4:].strip(), body, number))
                continue
            if text == ".endr":
                raise AsmError("%s:%d: .endr without .rep" % (filename, number))
            label = re.match(r"^([A-Za-z_][A-Za-z0-9_]*:)\s*(.*)$", text)
            if label and label.group(2):
                result.append((label.group(1), number))
                text = label.group(2)
            name, _, arguments = text.partition(" ")
            if name in macros:
                parameters, body = macros[name]
                arguments, _, extra = arguments.partition("|")
                values = [a.strip() for a in arguments.split(",")] if arguments.strip() else []
                if len(values) != len(parameters):
                    raise AsmError("%s:%d: %s takes %d argument(s)"
                                   % (filename, number, name, len(parameters)))
                result.append(("macro", body, parameters, values, number, extra.strip()))
                continue
            result.append((text, number))
        return result

    def flatten(items, depth):
        flat = []
        for item in walk(items, depth):
            if item[0] == "rep":
                _, count_text, body, number = item
                flat.append(("rep", count_text, body, number, depth))
            elif item[0] == "macro":
                # slots after the arguments join the first word of the expansion
                _, body, parameters, values, number, extra = item
                counter[0] += 1
                lines = []
                for line, _ in body:
                    for parameter, value in sorted(zip(parameters, values), key=lambda p: -len(p[0])):
                        line = line.replace("\\" + parameter, value)
                    line = line.replace("\\@", str(counter[0]))
                    if extra and line and not line.startswith(".") and not line.endswith(":"):
                        line = line + " | " + extra
                        extra = ""
                    lines.append((line, number))
                flat += flatten(lines, depth + 1)
            else:
                flat.append(item)
        return flat

    return flatten(source, 0), flatten


def assemble(text, filename="<source>", symbols=None):
    """Returns {address: 64-bit word} and the symbol table."""
    symbols = dict(symbols or {})
    tree, flatten = expand(text.splitlines(), filename)

    def unroll(items):
        lines = []
        for item in items:
            if item[0] == "rep":
                _, count_text, body, number, depth = item
                try:
                    count = evaluate(count_text, symbols)
                except AsmError as error:
                    raise AsmError("%s:%d: %s" % (filename, number, error))
                for n in range(count):
                    lines.append((".equ REP %d" % n, number))
                    lines += unroll(flatten(body, depth + 1))
            else:
                lines.append(item)
        return lines

    lines = unroll(tree)

    def run(emit):
        address = 0
        for line, number in lines:
            try:
                label = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):$", line)
                if label:
                    name = label.group(1)
                    if emit is None:
                        if name in symbols:
                            raise AsmError("label '%s' defined twice" % name)
                        symbols[name] = address
                    continue
                if not line:
                    continue
                if line.startswith(".org"):
                    address = evaluate(line[4:], symbols)
                    continue
                if line.startswith(".equ"):
                    name, value = line[4:].split(None, 1)
                    symbols[name] = evaluate(value, symbols)
                    continue
                if line.startswith(".word"):
                    if emit is not None:
                        emit(address, evaluate(line[5:], symbols) & (2 ** 64 - 1), number)
                    address += 1
                    continue
                if line.startswith("."):
                    raise AsmError("unknown directive '%s'" % line.split()[0])
                if emit is not None:
                    fields = {}
                    for slot in line.split("|"):
                        if slot.strip():
                            encode_slot(slot.strip(), address, symbols, fields)
                    emit(address, word_of(fields), number)
                address += 1
            except AsmError as error:
                raise AsmError("%s:%d: %s" % (filename, number, error))
            except (KeyError, ValueError) as error:
                raise AsmError("%s:%d: %s" % (filename, number, error))
            if address > 512:
                raise AsmError("%s:%d: program runs past address 511" % (filename, number))

    run(None)
    words = {}

    def emit(address, word, number):
        if address in words:
            raise AsmError("%s:%d: address %d written twice" % (filename, number, address))
        words[address] = word

    run(emit)
    return words, symbols


def assemble_file(path, symbols=None):
    with open(path) as source:
        return assemble(source.read(), path, symbols)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="write 'address word' lines in hex")
    parser.add_argument("-D", dest="defines", action="append", default=[],
                        help="NAME=VALUE symbol")
    arguments = parser.parse_args()
    symbols = {}
    for define in arguments.defines:
        name, _, value = define.partition("=")
        symbols[name] = int(value, 0)
    try:
        words, _ = assemble_file(arguments.source, symbols)
    except AsmError as error:
        sys.exit("fasm: %s" % error)
    lines = ["%03x %016x" % (address, words[address]) for address in sorted(words)]
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write("// generated by model/fasm.py from %s\n" % arguments.source)
            output.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
