B3: lane bench and protocol models
==================================

The lane bench's ``crowded`` run sends random blocks over 104 tiles within one
segment. It stopped after 56 samples with eight coordinates waiting and no
fetch after edge 2,135. At that point every unlocked line was live, and the
victim rule gave a demand miss no class that it could take. A segment that
touches more than 32 tiles, such as a strong zoom-out, meets the same case.
A demand miss now takes the lowest unlocked live line as its last resort.
Evicting a live line costs a second fetch, never data, because locked lines
stay.

The message model found that a hint still waiting at its frame's end could
allocate after the frame-end invalidation and install a tile that frame N+2
would hit. Such hints are now retired unserved, and a hint of that parity that
allocates in the invalidation cycle gives up.

==========================  ==========  ==========
lane bench run              before      after
==========================  ==========  ==========
``crowded``                 watchdog    pass
other ten runs              pass        pass
==========================  ==========  ==========
