# Flow settings reader

import re

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")


def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(tcl_list(word) if "{" in word else word.split())
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def parse_value(text):
    if text.startswith("{") and text.endswith("}"):
        inner = text[1:-1]
        if "{" not in inner:
            words = inner.split()
            return words[0] if len(words) == 1 else words
        return [item if isinstance(item, list) else item for item in tcl_list(inner)]
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def read_settings(*paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = SET_LINE.match(line)
                if match:
                    settings[match.group(1)] = parse_value(match.group(2))
    return settings


def lef_macro_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise ValueError(f"no SIZE for {macro} in {path}")
