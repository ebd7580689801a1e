# Written by 'make power_sources' from the taps of the grid stage (build/flow/pdn/pdn.txt).
[power]
sources.VDD_CORE = [["TopMetal1", 482.20, 515.09], ["TopMetal1", 983.80, 515.09], ["TopMetal1", 1439.80, 515.09], ["TopMetal1", 482.20, 1545.26], ["TopMetal1", 983.80, 1545.26], ["TopMetal1", 1439.80, 1545.26]]
sources.VDD_LINK = [["TopMetal1", 79.48, 515.09], ["TopMetal1", 170.68, 515.09], ["TopMetal1", 79.48, 1545.26], ["TopMetal1", 170.68, 1545.26]]
sources.VSS = [["TopMetal1", 147.88, 515.09], ["TopMetal1", 596.20, 515.09], ["TopMetal1", 1325.80, 515.09], ["TopMetal1", 147.88, 1545.26], ["TopMetal1", 596.20, 1545.26], ["TopMetal1", 1325.80, 1545.26]]
