.. written by scripts/model_check_table.py from the model checks of run release 2.1

==============  ===============  ==============  ======  ==========  ==========  ===============  ======
group           check            clock           corner  model (ns)  block (ns)  difference (ns)  result
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
capture in      hold             ``clk_sample``  slow    1.602       1.602       +0.000           pass
capture in      hold             ``clk_sample``  typ     1.080       1.080       +0.000           pass
capture in      hold             ``clk_sample``  fast    0.775       0.775       +0.000           pass
capture in      setup            ``clk_sample``  slow    -1.299      -1.299      +0.000           pass
capture in      setup            ``clk_sample``  typ     -0.898      -0.898      +0.000           pass
capture in      setup            ``clk_sample``  fast    -0.673      -0.673      +0.000           pass
replay start    hold             ``clk_sample``  slow    1.058       1.058       +0.000           pass
replay start    hold             ``clk_sample``  typ     0.786       0.786       +0.000           pass
replay start    hold             ``clk_sample``  fast    0.621       0.621       +0.000           pass
replay start    setup            ``clk_sample``  slow    -0.937      -0.937      -0.000           pass
replay start    setup            ``clk_sample``  typ     -0.720      -0.720      +0.000           pass
replay start    setup            ``clk_sample``  fast    -0.575      -0.575      +0.000           pass
DAC out         clock to output  ``clk_sample``  slow    3.202       3.204       -0.002           pass
DAC out         clock to output  ``clk_sample``  typ     2.065       2.066       -0.001           pass
DAC out         clock to output  ``clk_sample``  fast    1.428       1.430       -0.001           pass
rec stream in   hold             ``clk_sample``  slow    1.682       1.682       +0.000           pass
rec stream in   hold             ``clk_sample``  typ     1.117       1.117       +0.000           pass
rec stream in   hold             ``clk_sample``  fast    0.808       0.808       +0.000           pass
rec stream in   setup            ``clk_sample``  slow    0.387       0.387       +0.000           pass
rec stream in   setup            ``clk_sample``  typ     0.131       0.131       +0.000           pass
rec stream in   setup            ``clk_sample``  fast    0.001       0.001       -0.000           pass
rec stream out  clock to output  ``clk_sample``  slow    3.474       3.474       -0.003           pass
rec stream out  clock to output  ``clk_sample``  typ     2.236       2.236       -0.003           pass
rec stream out  clock to output  ``clk_sample``  fast    1.544       1.544       -0.003           pass
rpl stream in   hold             ``clk_sample``  slow    1.685       1.685       +0.000           pass
rpl stream in   hold             ``clk_sample``  typ     1.133       1.133       +0.000           pass
rpl stream in   hold             ``clk_sample``  fast    0.828       0.828       +0.000           pass
rpl stream in   setup            ``clk_sample``  slow    0.136       0.136       -0.000           pass
rpl stream in   setup            ``clk_sample``  typ     -0.051      -0.051      +0.000           pass
rpl stream in   setup            ``clk_sample``  fast    -0.120      -0.120      -0.000           pass
rpl stream out  clock to output  ``clk_sample``  slow    3.236       3.238       -0.002           pass
rpl stream out  clock to output  ``clk_sample``  typ     2.069       2.071       -0.002           pass
rpl stream out  clock to output  ``clk_sample``  fast    1.417       1.419       -0.002           pass
APB in          hold             ``apb_pclk``    slow    0.340       0.340       +0.000           pass
APB in          hold             ``apb_pclk``    typ     0.236       0.236       +0.000           pass
APB in          hold             ``apb_pclk``    fast    0.170       0.170       +0.000           pass
APB in          setup            ``apb_pclk``    slow    2.551       2.551       -0.000           pass
APB in          setup            ``apb_pclk``    typ     1.436       1.436       +0.000           pass
APB in          setup            ``apb_pclk``    fast    0.894       0.894       -0.000           pass
APB out         clock to output  ``apb_pclk``    slow    1.646       1.647       -0.002           pass
APB out         clock to output  ``apb_pclk``    typ     1.039       1.041       -0.002           pass
APB out         clock to output  ``apb_pclk``    fast    0.693       0.695       -0.002           pass
JTAG in         hold             ``jtag_tck``    slow    0.557       0.557       +0.000           pass
JTAG in         hold             ``jtag_tck``    typ     0.398       0.398       +0.000           pass
JTAG in         hold             ``jtag_tck``    fast    0.294       0.294       +0.000           pass
JTAG in         setup            ``jtag_tck``    slow    1.949       1.949       +0.000           pass
JTAG in         setup            ``jtag_tck``    typ     1.153       1.153       -0.000           pass
JTAG in         setup            ``jtag_tck``    fast    0.683       0.683       +0.000           pass
JTAG out        clock to output  ``jtag_tck``    slow    2.690       2.692       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    typ     1.725       1.726       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    fast    1.163       1.165       -0.002           pass
resets          setup            ``apb_pclk``    slow    0.219       0.219       +0.000           pass
resets          setup            ``apb_pclk``    typ     0.113       0.113       +0.000           pass
resets          setup            ``apb_pclk``    fast    0.061       0.061       +0.000           pass
resets          setup            ``clk_sample``  slow    -1.594      -1.594      +0.000           pass
resets          setup            ``clk_sample``  typ     -1.095      -1.095      +0.000           pass
resets          setup            ``clk_sample``  fast    -0.808      -0.808      +0.000           pass
test ports      untimed          ``-``           slow    -           -           -                pass
test ports      untimed          ``-``           typ     -           -           -                pass
test ports      untimed          ``-``           fast    -           -           -                pass
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
