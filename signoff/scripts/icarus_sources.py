#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Icarus 13 can't parse concurrent assertions with sequence operators, even under -gno-assertions, so the
# copies it reads have them blanked out. Line numbers are kept for its messages.
START = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b")
BLOCK = re.compile(r"^\s*(property|sequence)\b.*?^\s*end(property|sequence)\b", re.S | re.M)


def blank(text, begin, end):
    return text[:begin] + re.sub(r"[^\n]", " ", text[begin:end]) + text[end:]


def statement_end(text, position):
    depth = 0
    while position < len(text):
        character = text[position]
        if text.startswith("//", position):
            position = text.index("\n", position) if "\n" in text[position:] else len(text)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            return position + 1
        position += 1
    raise ValueError("assertion without a closing semicolon")


# Icarus also refuses a conditional between two enum constants on the right of an assignment to an enum
# variable. The copy wraps such an expression in a cast to the variable's type, which changes nothing else.
ENUM_TYPE = re.compile(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;")


def cast_enum_conditionals(text):
    for type_name in ENUM_TYPE.findall(text):
        for variable in re.findall(rf"^\s*{type_name}\s+(\w+)\s*;", text, re.M):
            pattern = re.compile(rf"(\b{variable}\s*<?=\s*)([^;=][^;]*\?[^;]*);")
            text = pattern.sub(lambda match: f"{match.group(1)}{type_name}'({match.group(2)});", text)
    return text


def strip(text):
    for match in reversed(list(BLOCK.finditer(text))):
        text = blank(text, match.start(), match.end())
    while True:
        match = START.search(text)
        if not match:
            return text
        text = blank(text, match.start(), statement_end(text, match.end()))


def main():
    parser = argparse.ArgumentParser(description="Copy SystemVerilog sources into a form that Icarus reads.")
    parser.add_argument("output", help="folder for the copies")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    names = set()
    for source in arguments.sources:
        name = os.path.basename(source)
        if name in names:
            sys.exit(f"strip_assertions: two sources named {name}")
        names.add(name)
        with open(source) as handle:
            text = cast_enum_conditionals(strip(handle.read()))
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(text)
        print(os.path.join(arguments.output, name))


if __name__ == "__main__":
    main()
