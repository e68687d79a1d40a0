# Hand-off views

The LEF abstract with its pin antenna figures, the Liberty timing models at the slow, typical and fast corners
with their clock insertion delays, and the pin order of `susak_cls`. They are copied unchanged from
`build/susak_cls/views/` after `make views` on the final database of release 1.0 (run records route-5 and
release-1). Release 1.0.1 adds the antenna figures to the abstract and changes nothing else. The sign-off
configuration holds each view to a fresh `make views`. Their use at the top level is described in the
integration notes (Susak-CLS integration notes).
