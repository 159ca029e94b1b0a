B4: one-band frames in a row
============================

A probe of 34 one-band frames, with lanes 0 to 2 taking a sample one cycle in
three, showed lane 3 walking frame 0 a second time: its sample 6,144, the
first of frame 2, carried frame 0's first sample. Lane 3 had finished frames
0 and 1 while the others were still in frame 0, and opened a band on slot 0,
which still held frame 0's row 0 with the index and parity that frame 2's
row 0 would have.

The row tracker now exports each slot's keyframe sequence, and the walker opens
a band only on the sequence that it expects. The ``frames`` run ends with
three one-band frames, and with lane 3 throttled it fails on the old walker
(lane 0, sample 24,576) and passes on the new one.
