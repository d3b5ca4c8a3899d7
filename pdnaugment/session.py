"""Child OpenROAD sessions, run on files in the work folder."""

import json
import os
import re
import signal
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent / "tcl"
OPENROAD = os.environ.get("PDNAUGMENT_OPENROAD", "openroad")


class SessionError(RuntimeError):
    """A child session failed, ran out of time or left a result that cannot be used."""


class InputError(ValueError):
    """The run's input does not fit: the driver reports it and stops before writing anything."""


@dataclass
class Session:
    """One child: a script from the package's tcl folder, run in folder with its variables.

    A .tcl script runs in ``openroad``, a .py script in ``openroad -python``. Each name in results must be a
    file that the child writes into folder; old copies are removed before the start.
    """

    name: str
    script: str
    folder: Path
    variables: dict = field(default_factory=dict)
    results: list = field(default_factory=list)
    timeout_s: float = 3600.0
    threads: int = 1
    seconds: float = 0.0  # wall time of the last run

    def __post_init__(self):
        self.folder = Path(self.folder).resolve()

    @property
    def log(self):
        return Path(self.folder) / f"{self.name}.log"

    def result(self, name):
        return Path(self.folder) / name

    def fail(self, reason):
        """The error for a result of this session that cannot be used."""
        return SessionError(f"{self.name}: {reason}; see {self.log}")


def tcl_word(value):
    """value as one Tcl word: lists and tuples become Tcl lists, dicts flat key-value lists."""
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, dict):
        return tcl_word([word for pair in value.items() for word in pair])
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}" if value else "{}"
    text = str(value)
    if text and re.fullmatch(r"[\w./:+=,@%-]+", text):
        return text
    special = {"\n": "\\n", "\t": "\\t"}
    return "".join(special.get(char) or ("\\" + char if char in '\\{}[]$"; ' else char) for char in text) if text else "{}"


def _command(session):
    folder = Path(session.folder)
    script = SCRIPTS / session.script
    if not script.is_file():
        raise SessionError(f"{session.name}: no script {script}")
    if script.suffix == ".py":
        settings = folder / f"{session.name}.json"
        settings.write_text(json.dumps({key: _plain(value) for key, value in session.variables.items()}, indent=1))
        return [OPENROAD, "-python", "-no_init", "-no_splash", "-exit", "-threads", str(session.threads), str(script), str(settings)]
    lines = ["namespace eval ::pdnaugment {}"]
    lines += [f"set ::pdnaugment::{key} {tcl_word(_plain(value))}" for key, value in session.variables.items()]
    lines.append(f"set ::pdnaugment::here {tcl_word(str(folder))}")
    lines.append(f"set ::pdnaugment::scripts {tcl_word(str(SCRIPTS))}")
    # Every error ends the child with a code, so that no half-written result is taken for a whole one.
    lines.append(f"if {{[catch {{source {tcl_word(str(script))}}} message]}} {{")
    lines.append('    puts "PDNAUGMENT-ERROR: $message"')
    lines.append("    puts $::errorInfo")
    lines.append("    exit 1")
    lines.append("}")
    lines.append("exit 0")
    driver = folder / f"{session.name}.tcl"
    driver.write_text("\n".join(lines) + "\n")
    return [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", str(session.threads), str(driver)]


def _plain(value):
    if isinstance(value, Path):
        return str(value)
    if isinstance(value, dict):
        return {str(key): _plain(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [_plain(item) for item in value]
    return value


def _stop(process):
    """End the child and everything it started, by its own process group."""
    try:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait(timeout=10)
    except ProcessLookupError:
        return
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def _complaint(text):
    lines = [line.strip() for line in text.splitlines()
             if line.startswith(("PDNAUGMENT-ERROR", "[ERROR", "Error:", "Traceback")) or re.match(r"^\w*Error: ", line)]
    return lines[0] if lines else (text.strip().splitlines() or ["no output"])[-1]


def run(session, cancel=None):
    """Run one session to its end and return its log's text.

    Raises SessionError if the child exits with an error, outlives its time-out, is cancelled or leaves a result
    missing or empty.
    """
    folder = Path(session.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name in session.results:
        session.result(name).unlink(missing_ok=True)
    command = _command(session)
    started = time.monotonic()
    with open(session.log, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        except OSError as error:
            raise session.fail(f"cannot start {command[0]}: {error.strerror}") from error
        try:
            while True:
                try:
                    process.wait(timeout=1)
                    break
                except subprocess.TimeoutExpired:
                    if time.monotonic() - started > session.timeout_s:
                        _stop(process)
                        raise session.fail(f"timed out after {session.timeout_s:g} s")
                    if cancel is not None and cancel.is_set():
                        _stop(process)
                        raise session.fail("stopped, since a session beside it failed")
        except BaseException:
            if process.poll() is None:
                _stop(process)
            raise
    seconds = time.monotonic() - started
    text = session.log.read_text(errors="replace")
    with open(session.log, "a") as log:
        log.write(f"# exit {process.returncode} after {seconds:.1f} s\n")
    if process.returncode != 0:
        raise session.fail(f"exit code {process.returncode}: {_complaint(text)}")
    for name in session.results:
        path = session.result(name)
        if not path.is_file() or path.stat().st_size == 0:
            raise session.fail(f"left no {name}")
    session.seconds = seconds
    return text


def run_all(sessions, jobs):
    """Run the sessions, at most jobs at a time, and return their logs in order.

    When one fails, those still running are stopped and its error is raised.
    """
    cancel = threading.Event()

    def one(session):
        if cancel.is_set():
            raise session.fail("stopped, since a session beside it failed")
        try:
            return run(session, cancel)
        except BaseException:
            cancel.set()
            raise

    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [pool.submit(one, session) for session in sessions]
        errors = [future.exception() for future in futures]
    first = next((error for error in errors if error is not None and "stopped, since" not in str(error)), None)
    if first or any(errors):
        raise first or next(error for error in errors if error is not None)
    return [future.result() for future in futures]
