import os
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"


class Miss(Exception):
    """A check that cannot run, or whose input cannot be read."""


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def note(text):
    print(f"note: {text}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"{what} is missing: {path}")
    return path


def run(command, log, timeout, env=None, cwd=ROOT):
    """Runs a tool with its output in log, and fails on a crash, an error exit or a time-out."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                    env=full_env, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise Miss(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise Miss(f"{Path(str(command[0])).name} timed out after {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise Miss(f"{Path(str(command[0])).name} exited with {result.returncode} (log {log}):\n{tail}")
    return text


def openroad(script, log, timeout, env=None):
    return run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "2"),
                script], log, timeout, env)


def sta(script, log, timeout, env=None):
    return run(["sta", "-exit", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "2"), script],
               log, timeout, env)


def finish(name, body):
    """Runs body(); a True result passes, anything else, an exception included, fails."""
    try:
        passed = body()
    except Miss as error:
        print(f"FAIL {name}: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"FAIL {name}: the check itself crashed", flush=True)
        sys.exit(1)
    if passed is True:
        print(f"PASS {name}", flush=True)
        sys.exit(0)
    print(f"FAIL {name}", flush=True)
    sys.exit(1)
