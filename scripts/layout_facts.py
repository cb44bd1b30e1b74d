"""Reader of the layout facts that scripts/layout_facts.tcl writes."""

import re

END = re.compile(r"end of facts: (\d+) masters, (\d+) instances, (\d+) nets")


class FactsError(Exception):
    pass


class Facts:
    """Routing layers, masters, instances, ports, nets and rows of one layout, in database
    units, and the global router's gcells where they were asked for.

    A master holds its class as the database names it (CORE, BLOCK, CORE_WELLTAP ...),
    its size and its pins as {pin: (direction, use)}. An instance holds its master, its
    placement state and point as DEF writes them, and its orientation (N, FS ...). A net
    holds its type and its pins as (instance, pin), with PIN for a port."""

    def __init__(self, path):
        self.path = path
        self.layout = self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.layers = {}
        self.masters = {}
        self.ports = {}
        self.instances = {}
        self.nets = {}
        self.gcells = None
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise FactsError(f"cannot read the layout facts {path}: {error}")
        if not lines:
            raise FactsError(f"{path} is empty")
        ending = END.fullmatch(lines[-1])
        if not ending:
            raise FactsError(f"{path} ends with '{lines[-1][:80]}', not with its count of facts")
        for number, line in enumerate(lines[:-1], 1):
            try:
                self.record(line.split())
            except (IndexError, ValueError, KeyError) as error:
                raise FactsError(f"{path}:{number}: cannot read '{line[:80]}' ({error})")
        counts = tuple(int(value) for value in ending.groups())
        found = (len(self.masters), len(self.instances), len(self.nets))
        if counts != found:
            raise FactsError(f"{path}: {found[0]} masters, {found[1]} instances and {found[2]} nets "
                             f"read, {counts[0]}, {counts[1]} and {counts[2]} written")
        if self.units is None or self.die is None or not self.rows:
            raise FactsError(f"{path}: no units, die or rows")
        unknown = sorted({inst["master"] for inst in self.instances.values()} - set(self.masters))
        if unknown:
            raise FactsError(f"{path}: no master {', '.join(unknown[:4])}")

    def record(self, words):
        kind = words[0]
        if kind == "pin":
            self.nets[words[1]]["pins"].append((words[2], words[3]))
        elif kind == "inst":
            name, master, status, x, y, orient = words[1:7]
            self.instances[name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                    "orient": orient}
        elif kind == "net":
            self.nets[words[1]] = {"type": words[2], "pins": []}
        elif kind == "mterm":
            self.masters[words[1]]["pins"][words[2]] = (words[3], words[4])
        elif kind == "master":
            self.masters[words[1]] = {"class": words[2], "size": (int(words[3]), int(words[4])),
                                      "pins": {}}
        elif kind == "port":
            self.ports[words[1]] = words[2]
        elif kind == "layer":
            self.layers[words[1]] = {"direction": words[2], "pitch": int(words[3])}
        elif kind == "row":
            self.rows.append((words[1], words[2], *(int(value) for value in words[3:7])))
        elif kind == "gcells":
            self.gcells = self.gcells or {"x": [], "y": [], "capacity": {}, "usage": {}}
            self.gcells[words[1]] = [int(value) for value in words[2:]]
        elif kind in ("capacity", "usage"):
            self.gcells[kind].setdefault(words[1], {})[int(words[2])] = [int(value) for value in words[3:]]
        elif kind == "units":
            self.units = int(words[1])
        elif kind == "die":
            self.die = tuple(int(value) for value in words[1:5])
        elif kind == "layout":
            self.layout = words[1]
        elif kind == "design":
            self.design = words[1]
        else:
            raise ValueError(f"unknown record {kind}")

    def signal_pins(self, master):
        return {pin: direction for pin, (direction, use) in self.masters[master]["pins"].items()
                if use not in ("POWER", "GROUND")}

    def supply_pins(self, master):
        return {pin for pin, (direction, use) in self.masters[master]["pins"].items()
                if use in ("POWER", "GROUND")}

    def box(self, name):
        """Placed outline of an instance."""
        inst = self.instances[name]
        width, height = self.masters[inst["master"]]["size"]
        if inst["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)

    def core(self):
        """Box around the rows."""
        return (min(row[2] for row in self.rows), min(row[3] for row in self.rows),
                max(row[4] for row in self.rows), max(row[5] for row in self.rows))
