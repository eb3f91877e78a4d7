import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from check_floorplan import Def, Lef, component_box, flow_settings, netlist_area, overlaps  # noqa: E402,F401

LEVELS = ("bce_tile", "bce_top")
SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER")


def level_lef(level, extra=()):
    settings = flow_settings(level, ["TECH_LEF", "SC_LEF_FILES", "MACRO_LEF_FILES", "BLOCK_LEF_FILES"])
    paths = [settings["TECH_LEF"]] + settings["SC_LEF_FILES"].split() + settings["MACRO_LEF_FILES"].split()
    paths += settings["BLOCK_LEF_FILES"].split() + list(extra)
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise FileNotFoundError(f"missing LEF {missing[0]}")
    return Lef(paths)


def read_layout(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"missing layout {path}")
    layout = Def(path)
    if not layout.components or not layout.rows:
        raise ValueError(f"{path} has no components or no rows")
    return layout


def placed_cells(lef, layout, skipped=SKIPPED_CLASSES):
    """Standard cells with their LEF entry, leaving out the skipped classes (taps, fill and decap by default)."""
    cells = {}
    for name, component in layout.components.items():
        master = lef.macros.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF macro {component['master']} for {name}")
        if not master["class"].startswith("CORE") or master["class"] in skipped:
            continue
        if component["placed"] is None:
            raise ValueError(f"{name} is not placed")
        cells[name] = component
    return cells


class Verdict:
    def __init__(self, title):
        self.title = title
        self.failed = 0
        self.passed = 0

    def at_most(self, name, value, limit, text):
        ok = value <= limit
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}, limit {limit:g}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def within(self, name, value, low, high, text):
        ok = low <= value <= high
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}, window {low:g} to {high:g}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def error(self, text):
        print(f"FAIL {text}")
        self.failed += 1

    def close(self):
        print(f"{self.title}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0
