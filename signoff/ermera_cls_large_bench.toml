# Further runs of the derivative's testbench, with the same top as the design file's runs
[[extra_bench]]
top = "ermera_cls_large_tb"
files = ["tb/cls_tb_pkg.sv", "tb/cls_large_tb_pkg.sv", "tb/cls_large_bench.sv", "tb/ermera_cls_large_tb.sv"]
plusargs = [
  "+test=credits +seed=14",
  "+test=pause +seed=15",
  "+test=beats +seed=16",
  "+test=fill +seed=17",
  "+test=edges +seed=18",
  "+test=fence +seed=19",
  "+test=alternate +seed=20",
  "+test=follow +seed=21",
  "+test=packet +seed=22"
]
