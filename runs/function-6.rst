=============================================
Run function-6: testbench of release 2.1
=============================================

``make signoff-function`` ran at commit dca1cc4, the RTL of release 2.1 with
the testbench that holds the copy-on-copy flits of the workload run, the
overrun pairs and bursts of the malformed run and the credit fix::

    signoff run signoff/kohala_lzd.toml --only lock,design,bench,coverage,mutants -j 3

===========  ======  ===========================================================
Check        Result  Figures
===========  ======  ===========================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    12 of 12 runs; 32.00 bytes a cycle, window 1,002.1 to
                     1,696.4 ns, copy-on-copy flits inside it
coverage     pass    lines 1,222 of 1,222, branches 406 of 406
mutants      pass    29 of 30 and 19 of 20, two control mutants proved
                     equivalent; survivors 0 and 106
===========  ======  ===========================================================

Before the mends, the new checks failed on the RTL of release 2.0: the
workload run at 16.00 bytes a cycle, and the malformed run with "latency: flit
196 (seq 196) sent at cycle 3138 gave its first byte at cycle 3151, bound
3150". With the copy address generator mended alone, the random run failed
with "byte 51036 (flit 690, seq 178, byte 0 of its output) expected 53 seen
e5": a flit sent at the edge that granted a credit had taken it. That fault
was also on release 2.0: with the new testbench, its random run failed for 18
of seeds 1 to 200 (17 of them so), and the mended RTL failed for none. Survivors 0 and 106 are
described in the verification document, section 6.
