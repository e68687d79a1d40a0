# Hand-off views

The LEF abstract with its pin antenna figures, the Liberty timing models at the slow, typical and fast corners
with their clock insertion delays, and the pin order of `susak_cls`. They are copied unchanged from
`build/susak_cls/views/` after `make views` on the final database of the first whole build of release 1.1
(commit 8a9a431, run record release-1.1). Release 1.1 has a smaller clock tree and five more clock gates, which
change the timing models, the insertion delays and the abstract's antenna figures; the pin order is that of
release 1.0. The clean rebuild of the release commit, 05b52a7 (run release-1.1), built the same
files. The sign-off configuration holds each view to a fresh `make views`. Their use at the top level is described in the
integration notes (Susak-CLS integration notes).
