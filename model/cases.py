# Test case files

import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def case_directory(name):
    path = CASES / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def hex_field(value, bits):
    digits = (bits + 3) // 4
    if value < 0 or value >> bits:
        raise ValueError("value %x does not fit in %d bits" % (value, bits))
    return "%0*x" % (digits, value)


def hex_line(values, widths):
    """One $readmemh word: the values concatenated, first value in the top bits."""
    if len(values) != len(widths):
        raise ValueError("%d values for %d widths" % (len(values), len(widths)))
    return "".join(hex_field(value, bits) for value, bits in zip(values, widths))


def render_hex(rows, widths, header):
    lines = ["// " + header]
    lines += [hex_line(row, widths) for row in rows]
    return "\n".join(lines) + "\n"


def write_hex(name, file_name, rows, widths, header):
    """Write rows of fixed-width fields to tests/cases/<name>/<file_name>."""
    path = case_directory(name) / file_name
    path.write_text(render_hex(rows, widths, header))
    return path
