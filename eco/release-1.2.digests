# release 1.2 (commit 6e31180): base layers of each grade's base and wiring of each grade's ECO revision
# taken from the final DEF files of run full-7 (make signoff on commit 6eab919), which the release runs of 1.2 judged
# written by scripts/layout_digest.py write; checked by scripts/layout_digest.py check
850mhz base_layers 9bc02a212fcd099cd8f77ff1b5d6fe03165749f8ccc03af4846b2bcaf8a2666d 190500 cells
850mhz wiring 826a5f000fd07a74baa0e149b1fc91ac7e2c00e3098628f84fc980405a39d96c 45212 nets
1ghz base_layers 94edd04eb98a8605b6418b7d704313d656826cd69242ac15efbd552e4d02667a 188509 cells
1ghz wiring fe7b7c41a2d5ab30a2b2578190590be0bb44c0c34cc3e6a507ff4b20bf64ce37 45190 nets
