import re


class TableError(Exception):
    pass


def read_table(path):
    """The records of a table written by timing_figures.tcl, which must be
    complete and every line readable."""
    table = {"view": None, "annotation": None, "dangling": 0, "boundary": {}, "arrival": [], "slew_limit": {},
             "clock_pin": [], "reference": {}, "constant": {}, "period": {}}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = split_record(line, path, number)
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "view" and len(words) == 3:
                    table["view"] = (words[1], words[2])
                elif kind == "annotation" and len(words) == 4:
                    table["annotation"] = (int(words[1]), int(words[2]))
                    table["dangling"] = int(words[3])
                elif kind == "boundary" and len(words) == 5:
                    slack = None if words[3] == "none" else float(words[3])
                    table["boundary"][(words[1], words[2])] = (slack, words[4])
                elif kind == "arrival" and len(words) == 6:
                    table["arrival"].append({"clock": words[1], "kind": words[2], "pin": words[3],
                                             "time": float(words[4]), "slew": float(words[5])})
                elif kind == "period" and len(words) == 3:
                    table["period"][words[1]] = float(words[2])
                elif kind == "reference" and len(words) == 3:
                    table["reference"][words[1]] = words[2]
                elif kind == "constant" and len(words) == 3 and words[2] in ("0", "1", "X"):
                    table["constant"][words[1]] = words[2]
                elif kind == "slew_limit" and len(words) == 3:
                    table["slew_limit"][words[1]] = float(words[2])
                elif kind == "clock_pin" and len(words) == 4:
                    table["clock_pin"].append((words[1], words[2], float(words[3])))
                elif kind == "end" and len(words) == 1:
                    ended = True
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                raise TableError(f"{path}:{number}: unreadable line ({error}): {line.rstrip()}")
    if not ended:
        raise TableError(f"{path} ends early: the timing run did not finish")
    if table["view"] is None or table["annotation"] is None:
        raise TableError(f"{path} lacks its view or annotation record")
    return table


def split_record(line, path, number):
    """Words of a Tcl list on one line, braces grouping words."""
    words = [match.group(1) if match.group(1) is not None else match.group(2)
             for match in re.finditer(r"\{([^{}]*)\}|([^\s{}]+)", line)]
    if line.count("{") != line.count("}") or sum(map(len, words)) + 2 * line.count("{") != len("".join(line.split())):
        raise TableError(f"{path}:{number}: unbalanced braces: {line.rstrip()}")
    return words
