"""Read and write the plain Tcl files that the Tcl stages and the Python scripts share."""

import math
import os
import re

SIMPLE_WORD = re.compile(r"^[A-Za-z0-9_.:+-]+$")
BACKSLASH_CODES = {"n": "\n", "t": "\t", "r": "\r"}


class TclError(Exception):
    pass


def _line_of(text, position):
    return text.count("\n", 0, position) + 1


def _braced(text, position, where):
    depth = 0
    start = position + 1
    index = position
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
                return text[start:index], index + 1
        index += 1
    raise TclError(f"{where}: unbalanced braces from line {_line_of(text, position)}")


def _backslash(text, index):
    char = text[index + 1] if index + 1 < len(text) else ""
    if char == "\n":
        return " ", index + 2
    return BACKSLASH_CODES.get(char, char), index + 2


def _word(text, position, where, script):
    """One word at position; returns its value and the index after it."""
    if text[position] == "{":
        value, end = _braced(text, position, where)
        if end < len(text) and not text[end].isspace() and not (script and text[end] == ";"):
            raise TclError(f"{where}: extra characters after a closing brace on line {_line_of(text, end)}")
        return value, end
    quoted = text[position] == '"'
    index = position + 1 if quoted else position
    value = []
    while index < len(text):
        char = text[index]
        if quoted and char == '"':
            return "".join(value), index + 1
        if not quoted and (char.isspace() or (script and char == ";")):
            break
        # a substituted value would need a Tcl interpreter to read
        if script and char in "[$":
            raise TclError(f"{where}: substitution on line {_line_of(text, index)} is not supported")
        if char == "\\":
            decoded, index = _backslash(text, index)
            value.append(decoded)
            continue
        value.append(char)
        index += 1
    if quoted:
        raise TclError(f"{where}: unclosed quote from line {_line_of(text, position)}")
    return "".join(value), index


def split_list(text, where="list"):
    """Elements of a Tcl list."""
    elements = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return elements
        value, index = _word(text, index, where, script=False)
        elements.append(value)


def read_sets(path):
    """Values of the `set` commands of a Tcl file, as strings, in file order."""
    text = open(path).read()
    values = {}
    index = 0
    while index < len(text):
        while index < len(text) and (text[index].isspace() or text[index] == ";"):
            index += 1
        if index >= len(text):
            break
        if text[index] == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end + 1
            continue
        line = _line_of(text, index)
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text[index] in " \t":
                index += 1
                continue
            if text[index] == "\\" and text[index + 1:index + 2] == "\n":
                index += 2
                continue
            value, index = _word(text, index, path, script=True)
            words.append(value)
        if len(words) != 3 or words[0] != "set":
            raise TclError(f"{path}: line {line} is not a 'set NAME VALUE' command")
        values[words[1]] = words[2]
    return values


def read_settings(paths):
    """Settings of several files, each overriding the ones before it."""
    values = {}
    for path in paths:
        values.update(read_sets(path))
    return values


def quote(value):
    """A Tcl word that reads back as value."""
    if isinstance(value, float):
        return repr(value)
    if isinstance(value, (int, bool)):
        return str(int(value))
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(quote(item) for item in value) + "}"
    text = str(value)
    if SIMPLE_WORD.match(text):
        return text
    if "{" in text or "}" in text or text.endswith("\\") or "\\\n" in text:
        raise TclError(f"cannot brace {text!r}")
    return "{" + text + "}"


def write_sets(path, header, values):
    """A Tcl file of `set` commands; lists of lists go one item to a line."""
    with open(path + ".tmp", "w") as file:
        for line in header:
            file.write(f"# {line}\n")
        for name, value in values.items():
            if isinstance(value, list) and value and isinstance(value[0], (list, tuple)):
                file.write(f"set {name} {{\n")
                for item in value:
                    file.write(f"  {quote(item)}\n")
                file.write("}\n")
            else:
                file.write(f"set {name} {quote(value)}\n")
    os.replace(path + ".tmp", path)


def tcl_round(value):
    """Tcl's round(): halves go away from zero."""
    fraction, whole = math.modf(value)
    result = int(whole)
    if fraction >= 0.5:
        result += 1
    elif fraction <= -0.5:
        result -= 1
    return result


def string_match(pattern, text):
    """Tcl's `string match`."""
    regex = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            regex.append(".*")
        elif char == "?":
            regex.append(".")
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            regex.append(re.escape(pattern[index]))
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                raise TclError(f"unclosed bracket in pattern {pattern!r}")
            members = pattern[index + 1:end]
            regex.append("[" + "".join("-" if member == "-" else re.escape(member) for member in members) + "]")
            index = end
        else:
            regex.append(re.escape(char))
        index += 1
    return re.fullmatch("".join(regex), text, re.S) is not None
