.. ---------------------------------------------------------------------------
.. ci_bare.rst : CI from a fresh clone in a bare environment
.. ---------------------------------------------------------------------------

=========================================
CI from a fresh clone, bare environment
=========================================

1. Cause
========

``.ci/run`` stopped with "missing tools" when a command was absent, and read
the flow's home and the tool folder from the caller's environment. From a
fresh clone with an empty home folder and a PATH of the system folders only,
it gave 1 passed, 5 failed in 2 min 16 s: pip refused to install pytest into
the system Python, and synthesis stopped on an unset ``FLOW_HOME``.

2. Fix
======

``.ci/run`` now sets ``HOME`` and ``FLOW_HOME`` when they are unset and puts
/usr/local/bin, where the machine installs its tools, ahead of /usr/bin,
which holds an older Verilator. It installs the Debian packages behind the
commands that it uses when a command is missing (make, bc, mawk, time,
python3, g++ and verilator), running ``apt-get update`` only then, and pytest
with pip (with ``--break-system-packages`` where the system Python asks for
it) or as python3-pytest. The machine's own tools are taken from the list
that tools/ gives, and a missing one, or a missing flow home, ends the run
with its name and "0 passed, 1 failed". CI's checks run on four threads.

3. Runs
=======

The runs are listed in the following table.

==========================================  ===========  ======================
Run                                         Time         Result
==========================================  ===========  ======================
Before, fresh clone, bare environment       2 min 16 s   1 passed, 5 failed
After, fresh clone, bare environment        10 min 13 s  6 passed, 0 failed
After, machine environment, empty HOME      8 min 30 s   6 passed, 0 failed
Release 1.1, fresh clone, bare environment  16 min 56 s  8 passed, 0 failed
Release 1.1 record, new machine             10 min 37 s  8 passed, 0 failed
==========================================  ===========  ======================

In the clean-build run the checks took 290 s (sign-off's function checks on
four cores), 113 s (flow through placement), 172 s (early checks), 25 s
(equivalence), 3 s (model test) and 9 s (own checks).

The release 1.1 run (commit cc291d6) adds two checks: the patched copy with
its generated cases (13 s) and sign-off's function checks on the ECO's
configuration (345 s). Its other checks took 307 s (release 1.0's function
checks), 137 s (flow), 175 s (early), 27 s (equivalence), 3 s and 9 s, with
a release run of the block beside it on eight threads.

The run of commit 949931b, which records release 1.1, went the same way on
a new machine with nothing else running: 190 s (release 1.0's function
checks), 5 s (patched copy), 217 s (ECO function checks), 2 s (model test),
90 s (flow), 18 s (equivalence), 109 s (early) and 3 s (own checks), 637 s
in all. That machine had no pytest, and ``.ci/run`` installed it with pip.

With bc hidden from PATH, ``.ci/run`` ran ``apt-get update`` and installed bc.
With the equivalence checker and the flow home pointed at absent paths, it
stopped with "missing machine tools" and a failed count. The non-root path
through sudo was not tried, and pytest is now installed on this machine, so
a later run here does not go through the install step.
