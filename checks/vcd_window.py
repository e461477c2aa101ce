# Time windows of a VCD file


class Window:
    def __init__(self, start, end, path):
        self.start = start
        self.end = end
        self.path = path
        self.handle = None
        self.done = False
        self.last_time = 0

    def active(self):
        return self.handle is not None and not self.done


def read_header(source):
    header = []
    identifiers = []
    timescale = None
    for line in source:
        header.append(line)
        fields = line.split()
        if fields[:1] == ["$var"] and len(fields) >= 5:
            identifiers.append(fields[3])
        if fields[:1] == ["$timescale"]:
            timescale = " ".join(fields[1:-1]) if fields[-1] == "$end" else None
        if fields[:1] == ["$enddefinitions"]:
            return header, identifiers, timescale
    raise ValueError("the file ends inside its header")


def timescale(path):
    with open(path, errors="replace") as source:
        return read_header(source)[2]


# Open a window with the values in force at its start, on a time axis that starts at 0
def open_window(window, header, values):
    window.handle = open(window.path, "w")
    window.handle.writelines(header)
    window.handle.write("#0\n$dumpvars\n")
    for identifier, value in values.items():
        if len(value) > 1:
            window.handle.write(f"{value} {identifier}\n")
        else:
            window.handle.write(f"{value}{identifier}\n")
    window.handle.write("$end\n")


def close_window(window):
    if window.last_time != window.end - window.start:
        window.handle.write(f"#{window.end - window.start}\n")
    window.handle.close()
    window.done = True


# Copy each window [start, end] of a VCD file into its own file. Times are in the
# file's own unit. Returns the last time that the file reaches.
def cut(source_path, windows):
    windows = sorted(windows, key=lambda window: window.start)
    with open(source_path, errors="replace") as source:
        header, identifiers, _ = read_header(source)
        values = {identifier: "x" for identifier in identifiers}
        time = 0
        writers = []
        for line in source:
            if line.startswith("#"):
                next_time = int(line[1:])
                for window in windows:
                    if window.handle is None and window.start < next_time:
                        open_window(window, header, values)
                    if window.active() and next_time > window.end:
                        close_window(window)
                time = next_time
                writers = []
                for window in windows:
                    if window.active() and time > window.start:
                        window.last_time = time - window.start
                        window.handle.write(f"#{window.last_time}\n")
                        writers.append(window.handle)
                continue
            if line.startswith("$"):
                continue
            first = line[:1]
            if first in ("b", "B", "r", "R"):
                parts = line.split()
                if len(parts) != 2:
                    continue
                values[parts[1]] = parts[0]
            elif first in ("0", "1", "x", "X", "z", "Z"):
                values[line[1:].strip()] = first
            else:
                continue
            for handle in writers:
                handle.write(line)

    # Close the windows that the file reaches the end of
    for window in windows:
        if window.handle is None and window.start <= time:
            open_window(window, header, values)
        if window.active() and window.end <= time:
            close_window(window)
        elif window.active():
            window.handle.close()
    return time
