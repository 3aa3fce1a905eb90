# ============================================================================
# tab_file.py
# Tab-separated tables of the own checks
# ============================================================================


class CannotRun(Exception):
    pass


def read_tab_file(path, header):
    # Every line must read exactly as the header says, or the check stops.
    # Returns the line number and the fields of each line after the header.
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"line 1 of {path} is not the header {' '.join(header)}")
    return [(number, line.split("\t"), line) for number, line in enumerate(lines[1:], 2)]
