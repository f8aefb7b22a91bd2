#!/usr/bin/env python3
"""Scope of the flow's hook scripts.

OpenROAD-flow-scripts sources the scripts that flow/config.mk names in its
*_TCL variables from inside a procedure (source_env_var_if_exists, through
log_cmd's 'uplevel 1', or a step's own procedure), so a variable that such a
script sets at its top level is local to that procedure's frame, not global.
A procedure of the script that reads it as ::name, or a top-level line that
reads as name what a procedure set as ::name, then fails or reads another
variable.

For each hook script and every flow script that it sources (transitively),
this check lists the variables named both ways: set or read without '::'
outside any procedure, and named as ::name (or by 'global' or 'upvar #0')
anywhere in the group. Any such variable fails the check. A hook that cannot
be found or read, or a brace that does not close, fails it too.
"""

import argparse
import re
import sys
from pathlib import Path

NAME = r"[A-Za-z_][A-Za-z0-9_]*"
HOOK = re.compile(r"^\s*export\s+(\w+_TCL)\s*[:?]?=\s*\$\(SVM_ROOT\)/(\S+\.tcl)\s*$", re.M)
SOURCE = re.compile(r"\bsource\s+\$(?:::)?env\(SVM_ROOT\)/(\S+\.tcl)")
SETTERS = r"(?:set|lappend|append|incr|unset|dict\s+(?:set|lappend|append|incr|unset))"
TOP_SET = re.compile(r"(?:^|[\s\[;{])" + SETTERS + r"\s+(" + NAME + r")\b")
TOP_READ = re.compile(r"(?<![:\w\\])\$\{?(" + NAME + r")\b(?!::)")
GLOBAL_REF = re.compile(r"(?:\$\{?|(?:^|[\s\[;{])(?:" + SETTERS + r"|exists)\s+)::(" + NAME + r")\b")
GLOBAL_DECL = re.compile(r"(?:^|[\s\[;{])global\s+([^\]\n;]+)")
UPVAR_GLOBAL = re.compile(r"(?:^|[\s\[;{])upvar\s+#0\s+(?:::)?(" + NAME + r")\b")
PROC = re.compile(r"(?:^|[\s;])proc\s+(\S+)\s+")


class ScopeError(Exception):
    pass


def strip_comments(text):
    lines = []
    for line in text.splitlines():
        lines.append("" if line.lstrip().startswith("#") else line)
    return "\n".join(lines)


def braced_end(text, start, path):
    """Index just past the braced word that opens at text[start] == '{'."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ScopeError(f"{path}: brace opened at offset {start} does not close")


def split_scopes(text, path):
    """Top-level text and the bodies of the procedures defined in it."""
    top = []
    bodies = []
    position = 0
    while True:
        match = PROC.search(text, position)
        if not match:
            top.append(text[position:])
            break
        top.append(text[position:match.start()])
        index = match.end()
        # The argument list: a braced word or a bare one.
        if index < len(text) and text[index] == "{":
            index = braced_end(text, index, path)
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
        while index < len(text) and text[index] in " \t":
            index += 1
        if index >= len(text) or text[index] != "{":
            raise ScopeError(f"{path}: procedure {match.group(1)} has no braced body")
        end = braced_end(text, index, path)
        bodies.append(text[index + 1:end - 1])
        position = end
    return "\n".join(top), bodies


def group_files(root, first):
    files = []
    pending = [first]
    while pending:
        relative = pending.pop(0)
        if relative in files:
            continue
        path = root / relative
        if not path.is_file():
            raise ScopeError(f"{relative}: not found")
        files.append(relative)
        for sourced in SOURCE.findall(path.read_text()):
            pending.append(sourced)
    return files


def check_group(root, hook, first):
    plain = {}
    named_global = {}
    for relative in group_files(root, first):
        text = strip_comments((root / relative).read_text())
        top, bodies = split_scopes(text, relative)
        for name in TOP_SET.findall(top) + TOP_READ.findall(top):
            plain.setdefault(name, relative)
        for part in [top] + bodies:
            found = GLOBAL_REF.findall(part) + UPVAR_GLOBAL.findall(part)
            for declared in GLOBAL_DECL.findall(part):
                found += re.findall(NAME, declared)
            for name in found:
                if name != "env":
                    named_global.setdefault(name, relative)
    clashes = sorted(set(plain) & set(named_global))
    return [f"{hook} ({first}): '{name}' is frame-local at the top of {plain[name]} "
            f"and global in {named_global[name]}" for name in clashes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="checkout whose flow/config.mk and flow/ scripts are read")
    args = parser.parse_args()
    config = args.root / "flow" / "config.mk"
    try:
        hooks = HOOK.findall(config.read_text())
        if not hooks:
            raise ScopeError(f"{config}: no hook scripts (*_TCL = $(SVM_ROOT)/...) found")
        problems = []
        for hook, first in hooks:
            problems += check_group(args.root, hook, first)
    except (OSError, ScopeError) as error:
        print(f"check_tcl_scope: FAIL, {error}")
        return 1
    for problem in problems:
        print(f"check_tcl_scope: {problem}")
    if problems:
        print(f"check_tcl_scope: FAIL, {len(problems)} variables depend on the frame of the hook")
        return 1
    print(f"check_tcl_scope: pass, {len(hooks)} hook scripts; no variable is both frame-local and global")
    return 0


if __name__ == "__main__":
    sys.exit(main())
