# Hand-off views

The LEF abstract with its pin antenna figures, the Liberty timing models at the slow, typical and fast corners
with their clock insertion delays, and the pin order of `susak_cls`. They are copied unchanged from
`build/susak_cls/views/` after `make views` on the final database of run antenna-3 (the first whole build with the
SRAM pin slots whose sign-off passed; run record antenna-3), whose clean rebuild built the same files. Against
release 1.1's views, the SRAM pin slots, their diodes and the tree's leaf splits change the timing models, the
insertion delays and the abstract's antenna figures; the pin order is that of release 1.0. The sign-off
configuration holds each view to a fresh `make views`. Their use at the top level is described in the integration
notes (Susak-CLS integration notes).
