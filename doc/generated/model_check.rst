.. written by scripts/model_check_table.py from the model checks of run release 2.0

==============  ===============  ==============  ======  ==========  ==========  ===============  ======
group           check            clock           corner  model (ns)  block (ns)  difference (ns)  result
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
capture in      hold             ``clk_sample``  slow    1.596       1.596       -0.000           pass
capture in      hold             ``clk_sample``  typ     1.076       1.076       +0.000           pass
capture in      hold             ``clk_sample``  fast    0.773       0.773       +0.000           pass
capture in      setup            ``clk_sample``  slow    -1.294      -1.294      -0.000           pass
capture in      setup            ``clk_sample``  typ     -0.894      -0.894      -0.000           pass
capture in      setup            ``clk_sample``  fast    -0.671      -0.671      +0.000           pass
replay start    hold             ``clk_sample``  slow    1.058       1.058       +0.000           pass
replay start    hold             ``clk_sample``  typ     0.786       0.786       +0.000           pass
replay start    hold             ``clk_sample``  fast    0.621       0.621       +0.000           pass
replay start    setup            ``clk_sample``  slow    -0.937      -0.937      +0.000           pass
replay start    setup            ``clk_sample``  typ     -0.720      -0.720      +0.000           pass
replay start    setup            ``clk_sample``  fast    -0.575      -0.575      +0.000           pass
DAC out         clock to output  ``clk_sample``  slow    3.131       3.133       -0.001           pass
DAC out         clock to output  ``clk_sample``  typ     2.016       2.018       -0.001           pass
DAC out         clock to output  ``clk_sample``  fast    1.390       1.391       -0.002           pass
rec stream in   hold             ``clk_sample``  slow    1.681       1.681       +0.000           pass
rec stream in   hold             ``clk_sample``  typ     1.116       1.116       +0.000           pass
rec stream in   hold             ``clk_sample``  fast    0.807       0.807       +0.000           pass
rec stream in   setup            ``clk_sample``  slow    0.388       0.388       +0.000           pass
rec stream in   setup            ``clk_sample``  typ     0.132       0.132       +0.000           pass
rec stream in   setup            ``clk_sample``  fast    0.002       0.002       +0.000           pass
rec stream out  clock to output  ``clk_sample``  slow    3.472       3.473       -0.003           pass
rec stream out  clock to output  ``clk_sample``  typ     2.234       2.235       -0.003           pass
rec stream out  clock to output  ``clk_sample``  fast    1.543       1.544       -0.003           pass
rpl stream in   hold             ``clk_sample``  slow    1.684       1.684       +0.000           pass
rpl stream in   hold             ``clk_sample``  typ     1.132       1.132       +0.000           pass
rpl stream in   hold             ``clk_sample``  fast    0.827       0.827       +0.000           pass
rpl stream in   setup            ``clk_sample``  slow    0.138       0.138       -0.000           pass
rpl stream in   setup            ``clk_sample``  typ     -0.050      -0.050      +0.000           pass
rpl stream in   setup            ``clk_sample``  fast    -0.119      -0.119      +0.000           pass
rpl stream out  clock to output  ``clk_sample``  slow    3.234       3.236       -0.002           pass
rpl stream out  clock to output  ``clk_sample``  typ     2.068       2.070       -0.002           pass
rpl stream out  clock to output  ``clk_sample``  fast    1.416       1.418       -0.002           pass
APB in          hold             ``apb_pclk``    slow    0.340       0.340       +0.000           pass
APB in          hold             ``apb_pclk``    typ     0.237       0.237       +0.000           pass
APB in          hold             ``apb_pclk``    fast    0.171       0.171       +0.000           pass
APB in          setup            ``apb_pclk``    slow    2.547       2.547       +0.000           pass
APB in          setup            ``apb_pclk``    typ     1.435       1.435       -0.000           pass
APB in          setup            ``apb_pclk``    fast    0.893       0.893       +0.000           pass
APB out         clock to output  ``apb_pclk``    slow    1.645       1.647       -0.002           pass
APB out         clock to output  ``apb_pclk``    typ     1.039       1.041       -0.002           pass
APB out         clock to output  ``apb_pclk``    fast    0.693       0.694       -0.002           pass
JTAG in         hold             ``jtag_tck``    slow    0.552       0.552       +0.000           pass
JTAG in         hold             ``jtag_tck``    typ     0.394       0.394       +0.000           pass
JTAG in         hold             ``jtag_tck``    fast    0.291       0.291       +0.000           pass
JTAG in         setup            ``jtag_tck``    slow    1.954       1.954       -0.000           pass
JTAG in         setup            ``jtag_tck``    typ     1.157       1.157       +0.000           pass
JTAG in         setup            ``jtag_tck``    fast    0.686       0.686       +0.000           pass
JTAG out        clock to output  ``jtag_tck``    slow    2.685       2.687       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    typ     1.720       1.722       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    fast    1.160       1.162       -0.002           pass
resets          setup            ``apb_pclk``    slow    0.219       0.219       +0.000           pass
resets          setup            ``apb_pclk``    typ     0.114       0.114       +0.000           pass
resets          setup            ``apb_pclk``    fast    0.061       0.061       +0.000           pass
resets          setup            ``clk_sample``  slow    -1.597      -1.597      +0.000           pass
resets          setup            ``clk_sample``  typ     -1.098      -1.098      -0.000           pass
resets          setup            ``clk_sample``  fast    -0.810      -0.810      +0.000           pass
test ports      untimed          ``-``           slow    -           -           -                pass
test ports      untimed          ``-``           typ     -           -           -                pass
test ports      untimed          ``-``           fast    -           -           -                pass
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
