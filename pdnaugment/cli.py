"""Command line of pdnaugment."""

import argparse
import sys

from . import __version__
from .runfile import InputError


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pdnaugment", description="Post-route power-grid augmentation for ASAP7 blocks.")
    parser.add_argument("--version", action="version", version=f"pdnaugment {__version__}")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("analyse", "drops and hot spots of the input, no edits"),
                       ("run", "the whole method"),
                       ("replay", "apply a change list to a fresh copy of the input"),
                       ("reapply", "keep what still fits from an earlier change list, then run")):
        command = commands.add_parser(name, help=text)
        command.add_argument("runfile")
        if name in ("replay", "reapply"):
            command.add_argument("--changes", required=True)
        if name == "analyse":
            command.add_argument("--judge", action="append", default=[], metavar="SCENARIO=FOLDER",
                                 help="a signoff output folder of the same database, for the model margin")
        if name == "replay":
            command.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    from . import driver, session
    try:
        if arguments.command == "analyse":
            judged = dict(entry.split("=", 1) for entry in arguments.judge if "=" in entry)
            if len(judged) != len(arguments.judge):
                raise InputError("--judge takes SCENARIO=FOLDER")
            return driver.analyse(arguments.runfile, judged)
        if arguments.command == "run":
            return driver.run(arguments.runfile)
        if arguments.command == "replay":
            return driver.replay(arguments.runfile, arguments.changes, arguments.out)
        return driver.reapply(arguments.runfile, arguments.changes)
    except (InputError, session.InputError) as error:
        print(f"pdnaugment: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
