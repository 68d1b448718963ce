"""Run a check on a bad input that a test script has written, and collect its failure lines."""

import subprocess


def run_check(check, extra=()):
    """Run the check's command line (after an optional '--') with extra arguments.

    Returns the completed process and the lines of its output that start with FAIL."""
    command = (check[1:] if check[:1] == ["--"] else list(check)) + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print("\n".join(lines))
    return result, lines
