# Timer runs of the read-back checks

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def run_timer(timer, script, environment, log, tag):
    """Run a script in the timer and return its lines, failing on any error."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(f"{timer} {script}", shell=True, cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.lstrip().startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors or f"{tag} end" not in lines:
        shown = " | ".join((errors or lines)[-6:])
        raise RuntimeError(f"{script} stopped with {result.returncode}: {shown} (see {log})")
    return lines
