# Further runs of the release testbench, with the same top as the design file's runs
[[extra_bench]]
top = "ermera_cls_tb"
files = ["tb/cls_tb_pkg.sv", "tb/cls_bench.sv", "tb/ermera_cls_tb.sv"]
plusargs = [
  "+test=alternate +seed=20",
  "+test=follow +seed=21",
  "+test=packet +seed=22"
]
