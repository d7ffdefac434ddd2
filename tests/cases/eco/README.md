# Metal-only ECO patches

A patch is read by `flow/eco_metal.tcl` (`make eco_metal BASE=... PATCH=...
ECO_BUILD=...`) and changes the connections of a released database in the
metal layers alone. It holds one command a line, and `#` starts a comment.
Names are given as the database or a timing report prints them, and a pin
is written `INSTANCE/PIN`. The commands run in order, and the first one that
fails stops the stage before anything is routed or written. The table lists
the commands.

| Command | Effect |
|---|---|
| `take SPARE` | frees a spare gate (`spare_*`, no tie cell, not yet in use): its tied inputs leave their tie nets (a spare flop keeps its clock), the tie cells stay, and it loses dont_touch |
| `net NAME` | makes a new net, whose name no net or cell may have |
| `select SET loads NET -beyond UM` | names the load pins of NET farther than UM from its driver, as Manhattan distance between pin centres; without `-beyond` it names every load, and a set with no pin fails |
| `disconnect PIN` or `@SET` | takes the pins off their nets |
| `connect PIN NET` or `@SET NET` | puts open pins on NET |

After the last command every changed net must have one driver and at
least one load (a tie net may have none), every input that was
disconnected must be connected again, and each spare taken must have all
its inputs connected and drive something. A pin of a spare may be changed
only after the patch has taken it.

The example below moves the loads of net `_03999_` that lie more than
40 um from its flop behind a spare buffer.

    take       spare_c07_bufx4f_0
    select     far loads _03999_ -beyond 40
    net        eco_line_tag_6_far
    disconnect @far
    connect    @far eco_line_tag_6_far
    connect    spare_c07_bufx4f_0/A _03999_
    connect    spare_c07_bufx4f_0/Y eco_line_tag_6_far

The patches here must each make the stage fail, in `make eco_metal_case`:
`take_macro.patch` takes a macro, `missing_net.patch` connects to a net
that does not exist, and `far_loads_none.patch` selects loads that no
pin is beyond.
