# Reroute sessions from window DEFs

Each reroute session used to read the round's whole DEF, hold or release every signal net of the die, and then crop
the die to its net's window. The full router's run file was cut to six ripped nets a round, because its sessions took
2 to 10 minutes and one round of 36 sessions ran past 31 minutes (run record "Cells over the budget on the full
router: three attempts", attempt 2). We now index the round's DEF once per router call
(`pdnaugment/odb/window.py`, beside the plan session, which reads the `.odb`), and each session reads a DEF cut to its
window. Each failed net gets one line in the run log with its reason.

We measured the sessions with `tests/e2e/reroute_time.py`, which routes the nets of a round with window sessions and
then runs each session again on the whole DEF. It fails when the two differ, and it did so on 3 by 3 tiled gcd with
window DEFs cut without the held nets' wiring, where both sessions differed in held nets and in wiring. All runs below used 4 cores of the shared 15-core machine, whose load
average stood between 10 and 28 from other work.

## Where a session's time goes

On the full router's start (108,626 cells with fillers, DEF of 51 MB), twelve nets drawn by seed 1 were rerouted with
no stacks in their way (`reroute_time.py 6_final.odb FOLDER --count 12`, commit 3c0c4db). Reading the whole DEF took
2.6 to 5.0 s a session, and holding and cropping the die another 4.5 to 23.8 s. From a window DEF, the two together took
0.4 to 2.1 s. Every session gave the same wiring, markers and held nets from both DEFs.

| figure | whole DEF | window DEF |
| --- | --- | --- |
| session, median | 20.6 s | 6.1 s |
| session, range | 9.6 to 57.0 s | 3.2 to 19.1 s |
| twelve sessions, outside the router and its checker | 127.8 s | 13.8 s |
| twelve sessions in all | 305.8 s | 101.2 s |

On 16 by 16 copies of gcd (177,664 cells, DEF of 90 MB, `make test-slow` at the last commit), six two-pin nets in
copies far apart took 2.1 to 2.3 s a session from window DEFs and 11.9 to 13.8 s from the whole DEF, 12.9 s
against 76.1 s in all, with the same wiring. Reading took 0.2 s against 3.9 to 4.7 s.

A round that needs reroutes spends its time elsewhere, though. Six of the tool's own candidates in the worst corner
(x 15 to 60 um, y 5 to 60 um), taken by id as the first that fit together, were applied to the start
(`--stacks 15 5 60 60 --count 24`), and they rip 27 nets. Routing and checking took 1,569 s of the 1,773 s that 33
window sessions took, and the sessions read from the whole DEF took 1,847 s. The detailed router works over the
whole window in each pass, so its time grows with the window's area. The window of `net10054` is 86 um tall, and the net took
114 s in the router on one thread, while `core.in_flit\[59\]` (a window of 34,016 cells) ran past the session's
300 s:

    reroute session over core.in_flit\[59\] stopped: the session ran past its 300 s
    reroute of core.in_flit\[59\] failed: time-out: the session ran past its 300 s

That net failed, its candidate was dropped, and the nets whose windows meet its own were routed again without it.
The 2 to 10 minutes of attempt 2 were therefore mostly routing over large windows on a loaded machine, and reading
the die was the smaller part.

## Second fix: threads

The nets whose windows meet are routed in turns, and a turn of one net left the other cores idle while its session
routed on one thread. A turn now shares the call's threads among its sessions. `net10054` routed in 35 s on four
threads with the same wiring, and a late session no longer holds the neighbours of every net routed before it (up
to 19,800 nets in a window of 4,000 cells).

| the 27 nets of the six candidates | commit 3c0c4db | commit acbf9c0 |
| --- | --- | --- |
| router call | 1,441.6 s | 804.7 s |
| sessions | 35 | 28 |
| failed nets | 1 (time-out) | 0 |
| session, median | 44.7 s | 35.6 s |
| longest session | 132.2 s | 146.2 s (`core.in_flit\[59\]`, 4 threads) |
| window DEF | 0.7 to 20.6 MB | 0.7 to 17.6 MB |

At commit acbf9c0 all 27 sessions gave the same wiring, markers and held nets from the whole DEF. Those whole-DEF
runs went four side by side on the sessions' own thread counts, up to 16 threads on 4 cores, so their times are not
compared here.

## Ripped nets a round

The specification gives the router call 4 minutes a round on six cores. The 27 nets above took 805 s on 4 cores,
about 120 core-seconds a net, so 4 minutes on six cores hold about 11 such nets. The full router's run file now
rips at most 10 nets a round, which leaves a little for a retry, against 6 before. The 40 nets of the specification's
example would take about 13 minutes on six cores.

## Not checked

No full run of the tool has been made with window sessions, so no reroute has yet been kept, re-timed or judged on
the full router. The load on the machine differed between the two runs of the 27 nets (load average 20 to 28 for
the first, 10 to 18 for the second), which accounts for part of the gain. Whole-DEF sessions are not run by the tool
any more, so their times come only from the reruns of this script. A reroute to a macro pin was not among the nets
tried, so keeping a macro whole across the window's edge has run only on cells of the standard library.
