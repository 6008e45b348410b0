# Release 1.1 results (commit 65aa073), written by eco/manifest.py from a build of that commit
# Paths count from build/; a GDS file is hashed without its date records
8b3547dce256f284689c214a38165a05463545cf48a2470c1001773ffb387d7b  jpe_engine/8_final.v
f491a30d6dcc5da69fc2b106994e917eb9201fc056f17d9135b10e131eeb85d7  jpe_engine/8_final.def
068a640729b4313574c404f5c32e221ae1232b5f75a17a65f50540f726383902  jpe_engine/8_final.spef
gds:89650143a8e9b9a800065affa91400c3ff4784d0cca548e122092d6c467ff9cc  jpe_engine/8_final.gds
42040204a0e49025cb6bd87cfaf023ae2de3ea325a3605b3591c3cd40084b8b8  jpe_engine/views/jpe_engine.lef
6a4a4c234c8cde4d9663e94cdcbddb362352fe8adb08d4e75005dca4524fda16  jpe_engine/views/jpe_engine_ss.lib
634ae8d81a708f694562bb7ef74c2a5a3e1a2a711cde0d613424aa7fbea842d4  jpe_engine/views/jpe_engine_tt.lib
129dbfd999a5b2457a7835637450982b139a8d580fc4d3b5542352ada495df32  jpe_engine/views/jpe_engine_ff.lib
96f34ed557c7d400964fbd729441da739d072be03ddc3311d25cf4266fca70de  jpe_engine/views/jpe_engine_scan.txt
