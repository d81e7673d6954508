"""Reading of the static IR-drop voltage files that sign-off writes for each supply net (ir/NET.voltage.csv)."""

import csv
import pathlib

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class Unreadable(Exception):
    pass


def rails(folder):
    """{net: path} of the level's voltage files."""
    found = {path.name.removesuffix(".voltage.csv"): path for path in sorted(pathlib.Path(folder).glob("*.voltage.csv"))}
    if not found:
        raise Unreadable(f"no voltage file in {folder}")
    return found


def read(path):
    """(x, y, volts) lists of every pin row in one voltage file."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: the last line is cut off")
    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header is None or tuple(header) != COLUMNS:
        raise Unreadable(f"{path}: the header is not {','.join(COLUMNS)}")
    xs, ys, volts = [], [], []
    for number, row in enumerate(rows, start=2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
        except ValueError:
            raise Unreadable(f"{path}: line {number} is not a pin row: {','.join(row)[:80]}")
    if not volts:
        raise Unreadable(f"{path}: no pin rows")
    return xs, ys, volts


def drops(volts, supply):
    """Drop in volts at each row. A ground net sits near 0 V and rises; a power net sits near the supply and falls."""
    ground = sorted(volts)[len(volts) // 2] < supply / 2
    return [value if ground else supply - value for value in volts]
