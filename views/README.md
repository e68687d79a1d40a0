# Hand-off views

The LEF abstract, the Liberty timing models at the slow, typical and fast corners with their clock insertion
delays, and the pin order of `susak_cls`. They are copied unchanged from `build/susak_cls/views/` after
`make views` on the final database of the release 1.0 rebuild (run records route-5 and release-1), and the sign-off configuration holds each of them to a
fresh `make views`. Their use at the top level is described in the integration notes (Susak-CLS integration
notes).
