import openroad


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, verdict, item, text):
        if verdict == "FAIL":
            self.failures += 1
        line = f"{verdict:<5} {item}: {text}"
        self.lines.append(line)
        print(line, flush=True)

    def check(self, passed, item, text):
        self.add("PASS" if passed else "FAIL", item, text)

    def info(self, item, text):
        self.add("INFO", item, text)


# The database lives only as long as its Tech object.
_sessions = []


def open_database(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    _sessions.append((tech, design))
    database = tech.getDB()
    block = database.getChip().getBlock()
    return design, database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def first(items, count=5):
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")

