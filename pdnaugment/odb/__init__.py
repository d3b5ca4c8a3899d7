"""Scripts that run inside ``openroad -python``, and how the driver starts them."""

import os
import subprocess
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent.parent
OPENROAD = os.environ.get("PDNAUGMENT_OPENROAD", "openroad")

# exit code of a script that refused its input
REFUSED = 2


def command(script, *arguments):
    """The command line that runs one of this folder's scripts (export, apply, dump) in ``openroad -python``."""
    path = SCRIPTS / f"{script}.py"
    if not path.is_file():
        raise FileNotFoundError(f"no script {path}")
    return [OPENROAD, "-python", "-no_init", "-no_splash", "-exit", str(path), *map(str, arguments)]


def run(script, *arguments, log=None, timeout_s=3600):
    """Run a script to its end; returns the exit code. Its output goes to log (a path) when given."""
    environment = dict(os.environ, PYTHONPATH=os.pathsep.join(filter(None, [str(ROOT), os.environ.get("PYTHONPATH")])))
    if log is None:
        return subprocess.run(command(script, *arguments), env=environment, timeout=timeout_s).returncode
    with open(log, "w") as stream:
        return subprocess.run(command(script, *arguments), env=environment, stdout=stream, stderr=subprocess.STDOUT,
                              timeout=timeout_s).returncode


def import_path():
    """Put the repository on sys.path, for a script started by its file name."""
    import sys

    if str(ROOT) not in sys.path:
        sys.path.insert(0, str(ROOT))
