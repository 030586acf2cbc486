===========================================
Bench: a core reset across a posted access
===========================================

The ring takes the result of a posted state access (the refusal flag, and for
a read the sequencer's read register into ACCESS_DATA) on its synchronised
acknowledge, two to three ring cycles after the core raised it. A core reset
in that window changed those words under the ring. ``config_core`` cleared the
refusal at once, and the reset terms of the clock gates of the read register
and of the status word reloaded both in every reset cycle. So a refused write
could end with access_done, and a read with another word in ACCESS_DATA, the
last word that the sequencer had loaded for some channel.

The core_reset run now ends with a sweep. Sixteen channels run (one sample
every ten cycles), and ``rst_n`` falls 0 to 59 core cycles after the node
takes CONTROL's data word, for 4 to 11 cycles: 60 refused writes of word
4c+1 of an enabled channel, then 60 reads of word 4c+3 written with a random
value just before. Each try must end with exactly one of access_done and
access_error, a refused write never with access_done, and a read that ends
with access_done must leave the word in ACCESS_DATA. The sweep joined the
core_reset run because the sign-off command allows twelve bench runs.

Both runs are ``signoff run signoff/kirkbean_corr.toml --only design,bench``
with the bench of commit 547607e. The first has the RTL of commit e6ddd67
(``config_core`` and the sequencer before the fix)::

    BENCH FAIL 182238.3 ns: write of word 53, rst_n low from cycle 29 for 4: refused write ended with access_done
    ...  (one line for every write try with the reset at cycles 29 to 48)
    BENCH FAIL 445448.3 ns: read of word 15, rst_n low from cycle 35 for 7: ACCESS_DATA 0000000000000084eb17...,
      word 568cc71dc28a628d...
    ...  (six reads in all, at cycles 35 to 48)
    545948.9 ns: accesses across a core reset: write 20 done 40 error read 31 done 29 error
    BENCH FAIL (26 errors)

The second has the RTL of commit f54d164, where the refusal has no reset, the
read register's gate has no reset term and the status word is loaded only
while ``core_alive`` is high::

    552838.9 ns: accesses across a core reset: write 0 done 60 error read 31 done 29 error
    BENCH PASS

.. list-table:: Tries by result
   :header-rows: 1

   * - RTL
     - refused writes, done / error
     - reads, done / error
     - reads done with another word
   * - e6ddd67
     - 20 / 40
     - 31 / 29
     - 6
   * - f54d164
     - 0 / 60
     - 31 / 29
     - 0

On the fixed RTL a read ends with access_error when the reset comes up to
cycle 28 and with access_done, holding the word, from cycle 29 on, when the
acknowledge reached the ring first. The other eleven bench runs pass on both
RTLs, and the bench's existing runs print the same lines before and after the
sweep was added. ``make gating`` passes all twelve runs once the read
register is compared with release 1.1's only while a read's acknowledge is
high (release 1.1 reloads it in reset, so after a write's acknowledge the two
differ in a word that no output uses).

An independent review of the fix (design review R30 and R31) worked single
resets of either domain at every cycle, including ring resets shorter than a
ring cycle, and found no handshake word that changes before the other side
takes it. It found one window left: a second core reset that ends while the
ring still holds ``rst_seen`` from the first can let the core load a status
word within one core period of the ring's late capture of the previous one.
Both words then hold the status fields' reset values. The window is listed
with the open weakness of that case in the specification; the testbench does
not produce it.
